// Receive lanes: clock tree, eye search, bit alignment and lane deskew.
module link_lanes_rx (
  input  logic        rx_clk_pin,
  input  logic [7:0]  rx_data_pin,
  input  logic        rst_async,
  output logic        rx_sclk,
  output logic        rx_rst,
  input  logic        restart,       // start the lane search again
  output logic        deskewed,
  output logic [31:0] word
);

  localparam int LANES        = 8;
  localparam int LAST_TAP     = 127;
  localparam int EYE_WINDOW   = 64;
  localparam int EYE_GOOD     = 48;   // TRAIN_A fills 13 of 16 words, so 52 of 64 in a clean eye
  localparam int MIN_EYE      = 4;
  localparam int ALIGN_WINDOW = 16;
  localparam int ALIGN_GOOD   = 10;
  localparam int SETTLE       = 8;

  // CLOCK TREE
  logic rx_eclk;

  ECLKSYNCB u_eclksync (.ECLKI(rx_clk_pin), .STOP(1'b0), .ECLKO(rx_eclk));

  CLKDIVF #(.DIV("2.0")) u_clkdiv (.CLKI(rx_eclk), .RST(rst_async), .ALIGNWD(1'b0), .CDIVX(rx_sclk));

  cdc_reset u_reset (.clk(rx_sclk), .rst_async(rst_async), .rst(rx_rst));

  // LANE PRIMITIVES
  // The gearboxes take their own copy of the reset because their RST input is asynchronous.
  logic gear_rst;

  always_ff @(posedge rx_sclk)
    gear_rst <= rx_rst;

  logic [LANES-1:0]      delay_loadn, delay_move, delay_direction, delay_limit, align_word;
  logic [LANES-1:0]      delayed;
  logic [LANES-1:0][3:0] gear, nibble;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(rx_data_pin[lane]), .LOADN(delay_loadn[lane]), .MOVE(delay_move[lane]),
      .DIRECTION(delay_direction[lane]), .Z(delayed[lane]), .CFLAG(delay_limit[lane])
    );

    IDDRX2F u_gear (
      .D(delayed[lane]), .ECLK(rx_eclk), .SCLK(rx_sclk), .RST(gear_rst), .ALIGNWD(align_word[lane]),
      .Q0(gear[lane][3]), .Q1(gear[lane][2]), .Q2(gear[lane][1]), .Q3(gear[lane][0])
    );
  end

  always_ff @(posedge rx_sclk)
    nibble <= gear;

  // NIBBLE CLASSES
  logic [LANES-1:0] is_train, is_aligned, is_mark;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_class
    assign is_train[lane]   = (nibble[lane][3] ^ nibble[lane][1]) && (nibble[lane][2] ^ nibble[lane][0]);   // a rotation of 1100
    assign is_aligned[lane] = nibble[lane] == 4'b1100;
    assign is_mark[lane]    = nibble[lane] == 4'b1010;
  end

  // SEQUENCER
  typedef enum logic [3:0] {
    S_LOAD, S_SETTLE, S_MEASURE, S_STEP_UP, S_CENTER, S_ALIGN_SETTLE, S_ALIGN_MEASURE,
    S_ALIGN_PULSE, S_DESKEW, S_DONE
  } lane_state_t;

  lane_state_t        state;
  logic [6:0]         timer;
  logic [6:0]         tap;
  logic [3:0]         rounds;
  logic               move_phase;

  logic [LANES-1:0][6:0] good_count;
  logic [LANES-1:0][6:0] run_start, run_length, best_start, best_length, center;
  logic [LANES-1:0]      centered;

  logic [LANES-1:0][2:0] train_run;
  logic [LANES-1:0]      marker_seen;
  logic [LANES-1:0][1:0] arrival, skew;
  logic                  window_open;
  logic [1:0]            window_count;

  logic [LANES-1:0] eye_good;
  logic [LANES-1:0] eye_found;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eye_good[lane]  = good_count[lane] >= 7'(EYE_GOOD);
      eye_found[lane] = best_length[lane] >= 7'(MIN_EYE);
    end
  end

  always_ff @(posedge rx_sclk) begin
    if (rx_rst || restart) begin
      state           <= S_LOAD;
      timer           <= '0;
      tap             <= '0;
      rounds          <= '0;
      move_phase      <= 1'b0;
      delay_loadn     <= '0;
      delay_move      <= '0;
      delay_direction <= '0;
      align_word      <= '0;
      good_count      <= '0;
      run_start       <= '0;
      run_length      <= '0;
      best_start      <= '0;
      best_length     <= '0;
      center          <= '0;
      centered        <= '0;
      train_run       <= '0;
      marker_seen     <= '0;
      arrival         <= '0;
      skew            <= '0;
      window_open     <= 1'b0;
      window_count    <= '0;
      deskewed        <= 1'b0;
    end else begin
      align_word <= '0;

      case (state)
        // back to tap zero, with the eye figures of any earlier sweep dropped
        S_LOAD: begin
          delay_loadn     <= '0;
          delay_direction <= '0;
          tap             <= '0;
          run_start       <= '0;
          run_length      <= '0;
          best_start      <= '0;
          best_length     <= '0;
          timer           <= timer + 1'b1;
          if (timer == 7'(SETTLE)) begin
            delay_loadn <= '1;
            timer       <= '0;
            state       <= S_SETTLE;
          end
        end

        S_SETTLE: begin
          timer      <= timer + 1'b1;
          good_count <= '0;
          if (timer == 7'(SETTLE)) begin
            timer <= '0;
            state <= S_MEASURE;
          end
        end

        // eye sweep, one tap at a time
        S_MEASURE: begin
          timer <= timer + 1'b1;
          for (int lane = 0; lane < LANES; lane++)
            if (is_train[lane])
              good_count[lane] <= good_count[lane] + 1'b1;
          if (timer == 7'(EYE_WINDOW - 1)) begin
            timer <= '0;
            state <= S_STEP_UP;
          end
        end

        // A run starts at the tap after the last bad one. A run grows by one a
        // tap, so it passes the best run exactly when their lengths are equal,
        // and a run of all 128 taps keeps the length 127.
        S_STEP_UP: begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (eye_good[lane]) begin
              run_length[lane] <= run_length[lane] + 1'b1;
              if (run_length[lane] == best_length[lane] && run_length[lane] != 7'(LAST_TAP)) begin
                best_length[lane] <= run_length[lane] + 1'b1;
                best_start[lane]  <= run_start[lane];
              end
            end else begin
              run_length[lane] <= '0;
              run_start[lane]  <= tap + 1'b1;
            end
          end
          if (tap == 7'(LAST_TAP)) begin
            state <= S_CENTER;
          end else begin
            delay_move <= '1;
            tap        <= tap + 1'b1;
            state      <= S_SETTLE;
          end
        end

        // walk each lane back to the middle of its widest eye
        // Every lane still moving sits at the shared tap, so a lane stops
        // where the tap count meets its centre.
        S_CENTER: begin
          delay_direction <= '1;
          move_phase      <= ~move_phase;
          if (!move_phase) begin
            if (timer == '0) begin
              for (int lane = 0; lane < LANES; lane++)
                center[lane] <= best_start[lane] + (best_length[lane] >> 1);
              centered <= '0;
              timer    <= 7'd1;
            end else begin
              tap <= tap - 1'b1;
              for (int lane = 0; lane < LANES; lane++)
                if (tap == center[lane])
                  centered[lane] <= 1'b1;
                else if (!centered[lane] && !delay_limit[lane])
                  delay_move[lane] <= 1'b1;
            end
          end else if (timer != '0 && (&centered || &delay_limit)) begin
            timer  <= '0;
            rounds <= '0;
            if (&eye_found) state <= S_ALIGN_SETTLE;
            else            state <= S_LOAD;
          end
        end

        // rotate each lane until TRAIN_A reads 1100
        S_ALIGN_SETTLE: begin
          timer      <= timer + 1'b1;
          good_count <= '0;
          if (timer == 7'(2 * SETTLE)) begin
            timer <= '0;
            state <= S_ALIGN_MEASURE;
          end
        end

        S_ALIGN_MEASURE: begin
          timer <= timer + 1'b1;
          for (int lane = 0; lane < LANES; lane++)
            if (is_aligned[lane])
              good_count[lane] <= good_count[lane] + 1'b1;
          if (timer == 7'(ALIGN_WINDOW - 1)) begin
            timer <= '0;
            state <= S_ALIGN_PULSE;
          end
        end

        S_ALIGN_PULSE: begin
          align_word <= ~lane_aligned_next();
          rounds     <= rounds + 1'b1;
          if (&lane_aligned_next()) begin
            rounds <= '0;
            state  <= S_DESKEW;
          end
          else if (rounds == 4'd11)
            state <= S_LOAD;
          else
            state <= S_ALIGN_SETTLE;
        end

        // line up the lanes on the TRAIN_MARK nibble
        S_DESKEW: begin
          for (int lane = 0; lane < LANES; lane++)
            train_run[lane] <= is_aligned[lane] ? ((train_run[lane] == 3'd7) ? 3'd7 : train_run[lane] + 1'b1) : '0;

          if (window_open) begin
            window_count <= window_count + 1'b1;
            for (int lane = 0; lane < LANES; lane++)
              if (window_count != 2'd3 && !marker_seen[lane] && is_mark[lane] && train_run[lane] >= 3'd4) begin
                marker_seen[lane] <= 1'b1;
                arrival[lane]     <= window_count + 1'b1;
              end
            if (window_count == 2'd3) begin
              window_open <= 1'b0;
              marker_seen <= '0;
              rounds      <= rounds + 1'b1;
              if (&marker_seen) begin
                for (int lane = 0; lane < LANES; lane++)
                  skew[lane] <= latest_arrival() - arrival[lane];
                state <= S_DONE;
              end else if (rounds == 4'd15) begin
                state <= S_LOAD;
              end
            end
          end else begin
            for (int lane = 0; lane < LANES; lane++)
              if (is_mark[lane] && train_run[lane] >= 3'd4) begin
                marker_seen[lane] <= 1'b1;
                arrival[lane]     <= '0;
              end
            if (|(is_mark & train_ready())) begin
              window_open  <= 1'b1;
              window_count <= '0;
            end
          end
        end

        S_DONE: deskewed <= 1'b1;

        default: state <= S_LOAD;
      endcase

      // MOVE steps the delay on its falling edge, so every pulse lasts one cycle.
      if (delay_move != '0)
        delay_move <= '0;
    end
  end

  function automatic logic [LANES-1:0] lane_aligned_next();
    logic [LANES-1:0] result;
    for (int lane = 0; lane < LANES; lane++)
      result[lane] = good_count[lane] >= 7'(ALIGN_GOOD);
    return result;
  endfunction

  function automatic logic [LANES-1:0] train_ready();
    logic [LANES-1:0] result;
    for (int lane = 0; lane < LANES; lane++)
      result[lane] = train_run[lane] >= 3'd4;
    return result;
  endfunction

  function automatic logic [1:0] latest_arrival();
    logic [1:0] result;
    result = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (arrival[lane] > result)
        result = arrival[lane];
    return result;
  endfunction

  // DESKEW DELAY LINES
  // The delay is built from an optional one-word stage and an optional
  // two-word stage, which needs a 2:1 select per bit in each instead of a 4:1
  // select at the end.
  logic [LANES-1:0][3:0] single_delay, after_single;
  logic [LANES-1:0][1:0][3:0] double_delay;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_deskew
    assign after_single[lane] = skew[lane][0] ? single_delay[lane] : nibble[lane];

    always_ff @(posedge rx_sclk) begin
      single_delay[lane] <= nibble[lane];
      double_delay[lane] <= {double_delay[lane][0], after_single[lane]};
      word[4*lane +: 4]  <= skew[lane][1] ? double_delay[lane][1] : after_single[lane];
    end
  end

endmodule
