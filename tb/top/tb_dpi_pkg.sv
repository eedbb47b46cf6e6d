// Functions of the C++ side of the top-level testbench.
package tb_dpi_pkg;
  import "DPI-C" function int  tb_start(input string case_path);
  import "DPI-C" function int  tb_tick(input longint now_ps, input int status);
  import "DPI-C" function int  tb_exit_code();
  import "DPI-C" function int  tb_peer_word(input int link, input longint now_ps);
  import "DPI-C" function int  tb_peer_half_period(input int link, input longint now_ps);
  import "DPI-C" function int  tb_lane_delay(input int link, input int lane);
  import "DPI-C" function int  tb_lane_bits(input int link, input int lane);
  import "DPI-C" function void tb_engine_pair(input int link, input int bits, input longint sample_ps);
  import "DPI-C" function void tb_probe(input int endpoint, input int kind, input int communicator,
                                        input int source, input int tag, input int any_source,
                                        input int any_tag, input int handle);
  import "DPI-C" function void tb_stage(input int stage, input int endpoint, input longint now_ps);
  import "DPI-C" function void tb_assert_fail(input string text);
  import "DPI-C" function void tb_core_reset(input longint now_ps);
  import "DPI-C" function void tb_sram_access(input int write);
endpackage
