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

  localparam int         SLOTS      = SOURCES + 1;   // slot 0 holds the start entry
  localparam int         ENTRIES    = 512;
  localparam logic [3:0] KIND_ERROR = 4'd9;
  localparam logic [3:0] KIND_START = 4'd15;

  // CONTROL
  // A control write is decoded into registered start and stop pulses, which
  // act in the next cycle.
  logic        running, stop_on_error, armed, counting, triggered, wrapped;
  logic [15:0] after, remaining;
  logic [8:0]  write_index;
  logic        start, stop;

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      stop  <= 1'b0;
    end else begin
      start <= control_write && control_data[0] && !running;
      stop  <= control_write && !control_data[0];
    end
  end

  assign control = {after, 14'd0, stop_on_error, running};
  assign status  = {7'd0, write_index, 13'd0, wrapped, triggered, running};

  // TIME
  logic [23:0] time_now;

  always_ff @(posedge clk) begin
    if (rst) time_now <= '0;
    else     time_now <= time_now + 1'b1;
  end

  // SLOTS
  // A slot holds one event until it is granted, and is free again from the
  // cycle after the grant, in which its entry is taken for the write.
  logic [SLOTS-1:0] slot_valid, grant, granted, accept, missed, incoming;
  logic [63:0]      slot [SLOTS];

  assign incoming = {event_valid, 1'b0};

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      accept[s] = running && !stop && incoming[s] && !slot_valid[s];
      missed[s] = running && !stop && incoming[s] && slot_valid[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= {{SLOTS-1{1'b0}}, 1'b1};
      slot[0]    <= {KIND_START, 4'd0, 24'd0, 32'd0};
    end else if (start) begin
      slot_valid <= {{SLOTS-1{1'b0}}, 1'b1};
      slot[0]    <= {KIND_START, 4'd0, time_now, 32'd1};
    end else if (!running || stop) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~grant) | accept;
    end
  end

  for (genvar g = 1; g < SLOTS; g++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst && !start && accept[g])
        slot[g] <= {event_entry[g-1][39:32], time_now, event_entry[g-1][31:0]};
    end
  end

  // ROUND ROBIN
  // The lowest waiting slot above the one granted last wins, or else the lowest
  // waiting slot. Both candidates and the mask for the next grant are formed
  // side by side from registered state.
  logic [SLOTS-1:0] above_mask, above, below_above, below_any;
  logic             any_above;

  always_comb begin
    logic seen_above, seen_any;
    seen_above = 1'b0;
    seen_any   = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      above[s]       = slot_valid[s] && above_mask[s];
      below_above[s] = seen_above;
      below_any[s]   = seen_any;
      seen_above     = seen_above || above[s];
      seen_any       = seen_any || slot_valid[s];
    end
    any_above = seen_above;
    for (int s = 0; s < SLOTS; s++)
      grant[s] = any_above ? above[s] && !below_above[s] : slot_valid[s] && !below_any[s];
  end

  always_ff @(posedge clk) begin
    if (rst || start || !running || stop)
      granted <= '0;
    else
      granted <= grant;
    if (rst)
      above_mask <= '0;
    else if (slot_valid != '0)
      above_mask <= any_above ? below_above : below_any;
  end

  // RING WRITE
  // The granted slot is registered and written a cycle later, and the trigger
  // looks at that register. An entry still in it when the trace stops is not
  // written.
  (* ram_style = "block", no_rw_check *) logic [63:0] ring [ENTRIES];
  logic [63:0] write_data;
  logic        write_pending, write;

  logic [63:0] entry;

  always_comb begin
    entry = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (granted[s]) entry = entry | slot[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      write_pending <= 1'b0;
    else
      write_pending <= |granted;
    write_data <= entry;
  end

  assign write = write_pending && running && !stop;

  always_ff @(posedge clk) begin
    if (write)
      ring[write_index] <= write_data;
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
        armed       <= stop_on_error;
        counting    <= 1'b0;
        triggered   <= 1'b0;
        wrapped     <= 1'b0;
        write_index <= '0;
      end else if (stop) begin
        running <= 1'b0;
        armed   <= 1'b0;
      end else if (write) begin
        write_index <= write_index + 1'b1;
        if (write_index == 9'(ENTRIES - 1))
          wrapped <= 1'b1;
        if (armed && write_data[63:60] == KIND_ERROR) begin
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
  logic [SLOTS-1:0] missed_held;
  logic [3:0]       missed_count;
  logic [32:0]      lost_sum;

  assign lost_sum = {1'b0, lost} + {29'd0, missed_count};

  always_ff @(posedge clk) begin
    if (rst || start) begin
      missed_held  <= '0;
      missed_count <= '0;
      lost         <= '0;
    end else begin
      missed_held  <= missed;
      missed_count <= 4'($countones(missed_held));
      lost         <= lost_sum[32] ? '1 : lost_sum[31:0];
    end
  end

  // READ
  // The block RAM output is registered before the word is chosen.
  logic [63:0] ring_data, ring_held;
  logic [1:0]  read_pending;
  logic        read_low;

  always_ff @(posedge clk) begin
    ring_data <= ring[read_word[9:1]];
    ring_held <= ring_data;
    if (rst) begin
      read_pending <= '0;
      read_done    <= 1'b0;
    end else begin
      read_pending <= {read_pending[0], read_request};
      read_done    <= read_pending[1];
    end
    if (read_request)
      read_low <= read_word[0];
    read_data <= read_low ? ring_held[31:0] : ring_held[63:32];
  end

endmodule
