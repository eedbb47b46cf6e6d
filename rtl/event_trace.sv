// Ring of recent events in block RAM with start, stop and a stop after an error.
module event_trace #(
  parameter int SOURCES = 8
) (
  input  logic                     clk,
  input  logic                     rst,

  // one event a source a cycle: {kind[39:36], endpoint[35:32], detail[31:0]}
  input  logic [SOURCES-1:0]       event_valid,
  input  logic [SOURCES-1:0][39:0] event_entry,

  input  logic                     control_write,
  input  logic [17:0]              control_data,   // {after, stop on error, run}
  output logic [31:0]              control,
  output logic [31:0]              status,
  output logic [31:0]              lost,

  input  logic                     read_request,
  input  logic [9:0]               read_word,      // entry and word
  output logic                     read_done,
  output logic [31:0]              read_data
);

  localparam int         SLOTS       = SOURCES + 1;   // slot 0 holds the start entry
  localparam int         ENTRIES     = 512;
  localparam logic [3:0] KIND_ERROR  = 4'd9;
  localparam logic [3:0] KIND_START  = 4'd15;

  // CONTROL
  logic        running, stop_on_error, armed, counting, triggered, wrapped;
  logic [15:0] after, remaining;
  logic [8:0]  write_index;
  logic        start, stop;

  assign start = control_write && control_data[0] && !running;
  assign stop  = control_write && !control_data[0];

  assign control = {after, 14'd0, stop_on_error, running};
  assign status  = {7'd0, write_index, 13'd0, wrapped, triggered, running};

  // TIME
  logic [23:0] time_now;

  always_ff @(posedge clk) begin
    if (rst) time_now <= '0;
    else     time_now <= time_now + 1'b1;
  end

  // SLOTS
  // A slot holds one event until its entry is written. A slot that is being
  // written takes a new event in the same cycle.
  logic [SLOTS-1:0]       slot_valid, grant, granted, accept, missed;
  logic [SLOTS-1:0][63:0] slot;
  logic [SLOTS-1:0]       incoming;

  assign incoming = {event_valid, 1'b0};

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      accept[s] = running && !stop && incoming[s] && (!slot_valid[s] || granted[s]);
      missed[s] = running && !stop && incoming[s] && slot_valid[s] && !granted[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid    <= '0;
      slot_valid[0] <= 1'b1;
      slot[0]       <= {KIND_START, 4'd0, 24'd0, 32'd0};
    end else if (start) begin
      slot_valid    <= '0;
      slot_valid[0] <= 1'b1;
      slot[0]       <= {KIND_START, 4'd0, time_now, 32'd1};
    end else if (!running || stop) begin
      slot_valid <= '0;
    end else begin
      for (int s = 1; s < SLOTS; s++) begin
        if (accept[s])
          slot[s] <= {event_entry[s-1][39:32], time_now, event_entry[s-1][31:0]};
      end
      slot_valid <= (slot_valid & ~granted) | accept;
    end
  end

  // ROUND ROBIN
  // The grant is registered, and the granted slot is written in the next cycle.
  // The search starts above the slot granted last.
  logic [SLOTS-1:0] waiting, above, pick_from, last_grant;

  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      waiting[s] = slot_valid[s] && !granted[s];
      above[s]   = waiting[s] && passed;
      passed     = passed || last_grant[s];
    end
  end

  assign pick_from = above != '0 ? above : waiting;
  assign grant     = pick_from & (~pick_from + 1'b1);

  always_ff @(posedge clk) begin
    if (rst || start || !running || stop)
      granted <= '0;
    else
      granted <= grant;
    if (rst)
      last_grant <= '0;
    else if (grant != '0)
      last_grant <= grant;
  end

  // RING WRITE
  (* ram_style = "block", no_rw_check *) logic [63:0] ring [ENTRIES];
  logic [63:0] entry;
  logic        writing, write_pending;
  logic [8:0]  write_address;
  logic [63:0] write_data;

  always_comb begin
    entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (granted[s]) entry = entry | slot[s];
    end
  end

  assign writing = |granted && running && !stop;

  always_ff @(posedge clk) begin
    if (rst) write_pending <= 1'b0;
    else     write_pending <= writing;
    write_address <= write_index;
    write_data    <= entry;
    if (write_pending)
      ring[write_address] <= write_data;
  end

  // TRIGGER
  always_ff @(posedge clk) begin
    if (rst) begin
      running       <= 1'b1;
      stop_on_error <= 1'b1;
      after         <= 16'd256;
      armed         <= 1'b1;
      counting      <= 1'b0;
      remaining     <= '0;
      triggered     <= 1'b0;
      wrapped       <= 1'b0;
      write_index   <= '0;
    end else begin
      if (control_write) begin
        stop_on_error <= control_data[1];
        after         <= control_data[17:2];
      end
      if (start) begin
        running     <= 1'b1;
        armed       <= control_data[1];
        counting    <= 1'b0;
        triggered   <= 1'b0;
        wrapped     <= 1'b0;
        write_index <= '0;
      end else if (stop) begin
        running <= 1'b0;
        armed   <= 1'b0;
      end else if (writing) begin
        write_index <= write_index + 1'b1;
        if (write_index == 9'(ENTRIES - 1))
          wrapped <= 1'b1;
        if (armed && entry[63:60] == KIND_ERROR) begin
          armed     <= 1'b0;
          counting  <= after != '0;
          remaining <= after;
          if (after == '0) begin
            running   <= 1'b0;
            triggered <= 1'b1;
          end
        end else if (counting) begin
          remaining <= remaining - 1'b1;
          if (remaining == 16'd1) begin
            counting  <= 1'b0;
            running   <= 1'b0;
            triggered <= 1'b1;
          end
        end
      end
    end
  end

  // LOST EVENTS
  logic [32:0] lost_sum;

  assign lost_sum = {1'b0, lost} + 33'($countones(missed));

  always_ff @(posedge clk) begin
    if (rst || start)
      lost <= '0;
    else
      lost <= lost_sum[32] ? '1 : lost_sum[31:0];
  end

  // READ
  logic [63:0] ring_data;
  logic        read_pending, read_high;

  always_ff @(posedge clk) begin
    ring_data <= ring[read_word[9:1]];
    if (rst) begin
      read_pending <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      read_pending <= read_request;
      read_done    <= read_pending;
    end
    if (read_request)
      read_high <= read_word[0];
    read_data <= read_high ? ring_data[31:0] : ring_data[63:32];
  end

endmodule
