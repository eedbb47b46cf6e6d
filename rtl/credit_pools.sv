// Cumulative credit counts of one link, kept as running return totals and reported to its transmitter.
module credit_pools
  import tme_pkg::*;
#(
  parameter int         POOLS          = 48,
  parameter logic [5:0] STREAMS        = 6'b00_11_01,  // bit 2c+s: class c has return stream s
  parameter logic [2:0] OFFSET_CLASSES = 3'b010,       // counts kept as an offset, which a load sets
  parameter logic [2:0] TOGGLE_CLASSES = 3'b100,       // a return toggles bit return_slot instead of counting
  localparam int INDEX = $clog2(POOLS)
) (
  input  logic                clk,
  input  logic                rst,

  // Class c holds pools 16c to 16c+15, one per endpoint.
  input  logic [2:0][1:0]      return_valid,    // one credit back to the class's pool of the endpoint
  input  logic [2:0][1:0][3:0] return_endpoint,
  input  logic [3:0]           return_slot,
  input  logic [POOLS-1:0]     mark,            // report the pool at its next visit
  input  logic [POOLS-1:0]     load,            // take visit_base as the count at the next visit

  output logic                visit_valid,      // the pool below is visited this cycle
  output logic [INDEX-1:0]    visit_pool,
  input  logic [15:0]         visit_base,
  input  logic                visit_carry,      // add one to the count
  input  logic                visit_revoke,
  output logic                visit_at_base,    // the count after the visit, two cycles later, equals its base

  output logic                credit_valid,
  input  logic                credit_ready,
  output credit_word_t        credit_word,

  output logic                first_pass,       // the pools are being visited once each after reset
  output logic                settled           // every pool has been loaded since reset
);

  localparam int GROUP      = 8;
  localparam int GROUPS     = (POOLS + GROUP - 1) / GROUP;
  localparam int GROUP_BITS = $clog2(GROUPS);

  // POOL FLAGS
  // Only a pool kept as an offset can be loaded.
  function automatic logic [POOLS-1:0] offset_pools();
    for (int p = 0; p < POOLS; p++) offset_pools[p] = OFFSET_CLASSES[p / 16];
  endfunction

  localparam logic [POOLS-1:0] LOADABLE = offset_pools();

  logic [POOLS-1:0] load_pending;
  logic [POOLS-1:0] work;           // a report is waiting
  logic [POOLS-1:0] visit_hit;      // one-hot copy of visit_pool

  // SCANNER
  // The scanner takes a copy of the work flags of its group of eight, visits the pools of
  // that copy one a cycle, and then spends a cycle moving to the next group with work and
  // a cycle taking that group's copy, in which nothing is pending. Candidates thus come
  // from registers. Work that arrives for a pool of the group during the sweep waits for
  // the next copy, and a pool is never picked while it is being visited. The next group is
  // worked out for every possible current group, so no arithmetic on the group number
  // lies on the path.
  logic [GROUPS*GROUP-1:0]   work_slots;
  logic [GROUPS-1:0]         group_busy, scan_group_hit, next_group_hit;  // one-hot groups
  logic [GROUP_BITS-1:0]     scan_group, next_group;
  logic [GROUP-1:0]          pending, group_work, first_candidate;
  logic [$clog2(GROUP)-1:0]  first_index;
  logic                      scan_load;   // the group was just entered, take its copy

  assign work_slots = (GROUPS*GROUP)'(work);

  always_comb begin
    group_work = '0;
    for (int g = 0; g < GROUPS; g++) group_work = group_work | (work_slots[g*GROUP +: GROUP] & {GROUP{scan_group_hit[g]}});
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) group_busy[g] = work_slots[g*GROUP +: GROUP] != '0;
    next_group     = '0;
    next_group_hit = '0;
    for (int current = 0; current < GROUPS; current++) begin
      logic [GROUPS-1:0] choice;
      choice = GROUPS'(1) << current;
      for (int step = GROUPS - 1; step >= 1; step--) begin
        if (group_busy[(current + step) % GROUPS]) choice = GROUPS'(1) << ((current + step) % GROUPS);
      end
      if (scan_group_hit[current]) next_group_hit = choice;
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (next_group_hit[g]) next_group = GROUP_BITS'(g);
    end
  end

  always_comb begin
    first_candidate = '0;
    first_index     = '0;
    for (int i = GROUP - 1; i >= 0; i--) begin
      if (pending[i]) begin
        first_candidate    = '0;
        first_candidate[i] = 1'b1;
        first_index        = ($clog2(GROUP))'(i);
      end
    end
  end

  // Every pool has work after reset, so the first pass visits each pool once, in order,
  // and ends with the visit of the last pool. Its visits clear the return totals and load
  // every offset.
  always_ff @(posedge clk) begin
    if (rst)                                                   first_pass <= 1'b1;
    else if (visit_valid && visit_pool == INDEX'(POOLS - 1)) first_pass <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_group     <= '0;
      scan_group_hit <= GROUPS'(1);
      scan_load      <= 1'b1;
      pending        <= '0;
      visit_valid    <= 1'b0;
      visit_hit      <= '0;
    end else begin
      visit_valid <= pending != '0;
      scan_load   <= 1'b0;
      if (scan_load) begin
        pending <= group_work;
      end else if (pending != '0) begin
        pending <= pending & ~first_candidate;
      end else begin
        scan_group     <= next_group;
        scan_group_hit <= next_group_hit;
        scan_load      <= 1'b1;
      end
      for (int p = 0; p < POOLS; p++) visit_hit[p] <= scan_group_hit[p / GROUP] && first_candidate[p % GROUP];
    end
    visit_pool <= INDEX'({scan_group, first_index});
  end

  // RETURN TOTALS
  // Each stream counts its returns per endpoint in distributed RAM, read back at the visit.
  // The RAMs have no reset, so the first pass writes every entry to zero. No credit has
  // been granted before then, so no return can arrive and be lost. A class with a single
  // pool keeps its total in a register.
  logic [1:0]            visit_class;
  logic [3:0]            visit_endpoint;
  logic [2:0][1:0][15:0] visit_totals;
  logic [2:0][15:0]      visit_offsets;
  logic                  commit_valid, commit_load, commit_revoke, commit_offset_write, commit_from_offset;
  logic [1:0]            commit_class;
  logic [INDEX-1:0]      commit_pool;
  logic [15:0]           commit_offset, commit_base, commit_sum;

  assign visit_class    = 2'(visit_pool >> 4);
  assign visit_endpoint = visit_pool[3:0];

  for (genvar c = 0; c < 3; c++) begin : g_class
    for (genvar s = 0; s < 2; s++) begin : g_stream
      if (!STREAMS[2*c+s]) begin : g_none
        logic unused_stream;
        assign unused_stream      = ^{return_valid[c][s], return_endpoint[c][s]};
        assign visit_totals[c][s] = '0;

      end else if (POOLS - 16*c == 1) begin : g_register
        logic [15:0] total;
        logic        unused_endpoint;

        assign unused_endpoint = ^return_endpoint[c][s];

        always_ff @(posedge clk) begin
          if (rst)                     total <= '0;
          else if (return_valid[c][s]) total <= total + 16'd1;
        end

        assign visit_totals[c][s] = total;

      end else begin : g_memory
        logic [15:0] total_memory [16];
        logic [15:0] total, total_next;
        logic        clear;

        assign total      = total_memory[return_endpoint[c][s]];
        assign total_next = TOGGLE_CLASSES[c] ? total ^ (16'd1 << return_slot) : total + 16'd1;
        assign clear      = first_pass && visit_valid && visit_class == 2'(c);

        always_ff @(posedge clk) begin
          if (clear)                   total_memory[visit_endpoint]        <= '0;
          else if (return_valid[c][s]) total_memory[return_endpoint[c][s]] <= total_next;
        end

        assign visit_totals[c][s] = total_memory[visit_endpoint];
      end
    end

    // OFFSETS
    if (OFFSET_CLASSES[c]) begin : g_offset
      logic [15:0] offset_memory [16];

      always_ff @(posedge clk) begin
        if (commit_offset_write && commit_class == 2'(c)) offset_memory[commit_pool[3:0]] <= commit_base - commit_sum;
      end

      assign visit_offsets[c] = offset_memory[visit_endpoint];
    end else begin : g_no_offset
      assign visit_offsets[c] = '0;
    end
  end

  logic unused_slot;
  assign unused_slot = ^return_slot;  // read only by a toggle class

  // VISIT
  // The visit takes the pool's flags and adds up its class's totals, and samples the base
  // and revoke flag that the owner looks up by pool number. A class without an offset counts
  // from its base, which the owner gives as a constant or a plain lookup. The count is formed
  // in the next cycle. The scanner never picks the pool being visited, so a pool's offset is
  // written before its next visit reads it.
  always_ff @(posedge clk) begin
    logic taken_load;
    taken_load = 1'b0;
    for (int p = 0; p < POOLS; p++) taken_load = taken_load | (load_pending[p] && visit_hit[p]);
    if (rst) commit_valid <= 1'b0;
    else     commit_valid <= visit_valid;
    commit_pool        <= visit_pool;
    commit_class       <= visit_class;
    commit_load        <= taken_load || first_pass;
    commit_from_offset <= OFFSET_CLASSES[visit_class] && !(taken_load || first_pass);
    commit_offset      <= visit_offsets[visit_class];
    commit_base        <= visit_base;
    commit_revoke      <= visit_revoke;
    // The carry is part of the base, so the first pass takes it too.
    if (first_pass) commit_sum <= 16'(visit_carry);
    else            commit_sum <= visit_totals[visit_class][0] + visit_totals[visit_class][1] + 16'(visit_carry);
  end

  // COMMIT
  logic        output_free, refused;
  logic [15:0] visit_count;

  assign output_free = !credit_valid || credit_ready;
  assign refused     = commit_valid && !output_free;

  assign commit_offset_write = commit_valid && commit_load && OFFSET_CLASSES[commit_class];
  assign visit_count         = commit_offset_write ? commit_base
                             : (commit_from_offset ? commit_offset : commit_base) + commit_sum;

  // The comparison with the base follows the count through a register, off the adder.
  logic [15:0] counted, counted_base;

  always_ff @(posedge clk) begin
    counted      <= visit_count;
    counted_base <= commit_base;
  end

  assign visit_at_base = counted == counted_base;

  // A report that finds the output busy sets the work flag of every pool. The output refuses
  // only while the transmitter or the core is held in reset, and every count is sent again
  // afterwards.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= '0;
      work         <= '1;
    end else begin
      load_pending <= LOADABLE & (load | (load_pending & ~visit_hit));
      work         <= mark | load | {POOLS{refused}} | (work & ~visit_hit);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) settled <= 1'b0;
    else     settled <= !first_pass && load_pending == '0;
  end

`ifndef SYNTHESIS
  // The first pass clears the totals, so a return during it could be lost.
  always_ff @(posedge clk) begin
    if (!rst && first_pass && return_valid != '0)
      $error("credit_pools: return during the first pass (streams %b)", return_valid);
  end
`endif

  // REPORT
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_valid <= 1'b0;
    end else if (commit_valid && output_free) begin
      credit_valid <= 1'b1;
      credit_word  <= '{pool: 8'(commit_pool), revoke: commit_revoke, release_: 1'b0, reserved: 6'd0,
                        count: visit_count};
    end else if (credit_ready) begin
      credit_valid <= 1'b0;
    end
  end

endmodule
