read_slang -f rtl.f
hierarchy -check -top tme_top
proc
memory_collect
bwmuxmap
opt_clean
