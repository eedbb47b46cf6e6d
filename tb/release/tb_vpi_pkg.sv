// Testbench calls of tb_dpi_pkg, routed through VPI for Icarus, which has no DPI.
package tb_dpi_pkg;
  function automatic int tb_start(input string case_path);
    return $tb_start(case_path);
  endfunction

  function automatic int tb_tick(input longint now_ps, input int status);
    return $tb_tick(now_ps, status);
  endfunction

  function automatic int tb_exit_code();
    return $tb_exit_code();
  endfunction

  function automatic int tb_peer_word(input int link, input longint now_ps);
    return $tb_peer_word(link, now_ps);
  endfunction

  function automatic int tb_peer_half_period(input int link, input longint now_ps);
    return $tb_peer_half_period(link, now_ps);
  endfunction

  function automatic int tb_lane_delay(input int link, input int lane);
    return $tb_lane_delay(link, lane);
  endfunction

  function automatic int tb_lane_bits(input int link, input int lane);
    return $tb_lane_bits(link, lane);
  endfunction

  task automatic tb_engine_pair(input int link, input int bits, input longint sample_ps);
    $tb_engine_pair(link, bits, sample_ps);
  endtask

  task automatic tb_sram_access(input int write);
    $tb_sram_access(write);
  endtask
endpackage
