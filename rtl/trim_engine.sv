// Trim engine

module trim_engine
  import pyramid_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // Octave 1 bus
  input  logic [1:0]                          octave1_valid,
  input  logic [2*SAMPLE_BITS-1:0]            octave1_data,
  input  logic                                octave1_row_start,
  input  logic                                octave1_row_end,
  input  logic [1:0]                          octave1_plane,
  input  logic                                octave1_first_row,
  input  logic                                octave1_virtual,

  // Octave 2 bus, lane 0
  input  logic                                octave2_valid,
  input  logic [SAMPLE_BITS-1:0]              octave2_data,
  input  logic                                octave2_row_start,
  input  logic                                octave2_row_end,
  input  logic [1:0]                          octave2_plane,
  input  logic                                octave2_first_row,
  input  logic                                octave2_virtual,

  // Configuration
  input  logic                                enable,
  input  logic                                source,
  input  logic [STEP_BITS-1:0]                step_x,
  input  logic [STEP_BITS-1:0]                step_y,
  input  logic [ORIGIN_BITS-1:0]              origin_x_luma,
  input  logic [ORIGIN_BITS-1:0]              origin_x_chroma,
  input  logic [ORIGIN_BITS-1:0]              origin_y_luma,
  input  logic [ORIGIN_BITS-1:0]              origin_y_chroma,
  input  logic [TRIM_PHASES*6*COEF_BITS-1:0]  hcoef,
  input  logic [TRIM_PHASES*4*COEF_BITS-1:0]  vcoef,

  // Rendition stream
  output logic [2*SAMPLE_BITS-1:0]            ren_tdata,
  output logic [3:0]                          ren_tuser,
  output logic [1:0]                          ren_tkeep,
  output logic                                ren_tlast,
  output logic                                ren_tvalid
);

  localparam int PLANES = 3;
  localparam int STORE_WORDS = 128;
  localparam int ADDR_BITS = $clog2(STORE_WORDS);
  localparam int POSITION_BITS = ORIGIN_BITS + 1;
  localparam int INDEX_BITS = POSITION_BITS - FRACTION_BITS;
  localparam int PHASE_BITS = $clog2(TRIM_PHASES);
  localparam int SCALED_BITS = FRACTION_BITS + PHASE_BITS;
  localparam logic [COLUMN_BITS-1:0] CB_BASE = COLUMN_BITS'(MAX_WIDTH / 2);
  localparam logic [COLUMN_BITS-1:0] CR_BASE = COLUMN_BITS'(MAX_WIDTH / 2 + MAX_WIDTH / 4);

  logic                         engine_clk;

  logic [1:0]                   octave1_s4_valid;
  logic [2*SAMPLE_BITS-1:0]     octave1_s4_data;
  logic                         octave1_s4_row_start;
  logic                         octave1_s4_row_end;
  logic [1:0]                   octave1_s4_plane;
  logic                         octave1_s4_first_row;
  logic                         octave1_s4_virtual;
  logic [1:0]                   octave1_s5_valid;
  logic [2*SAMPLE_BITS-1:0]     octave1_s5_data;
  logic                         octave1_s5_row_start;
  logic                         octave1_s5_row_end;
  logic [1:0]                   octave1_s5_plane;
  logic                         octave1_s5_first_row;
  logic                         octave1_s5_virtual;

  logic                         event_valid;
  logic [SAMPLE_BITS-1:0]       sample0;
  logic [SAMPLE_BITS-1:0]       sample1;
  logic                         row_start;
  logic                         row_end;
  logic [1:0]                   event_plane;
  logic                         event_first_row;
  logic                         event_virtual;

  logic                         row_open_q;
  logic [1:0]                   event_index_q;
  logic [1:0]                   tail_count_q;
  logic [1:0]                   init_delay_q;
  logic                         tail;
  logic                         tail_last;
  logic                         row_slot;
  logic                         slot;
  logic                         shift;
  logic                         position_init;
  logic [1:0]                   init_plane;
  logic [ORIGIN_BITS-1:0]       init_origin;

  logic [6*COEF_BITS-1:0]       lane0_coef;
  logic [6*COEF_BITS-1:0]       lane1_coef;
  logic [1:0]                   plan_count;
  logic [1:0]                   next_count;
  logic                         lane0_late;
  logic [1:0]                   lane_valid;
  logic                         row_last;

  logic                         next_pending_q;
  logic [1:0]                   next_plane_q;
  logic                         next_virtual_q;
  logic                         next_first_q;
  logic [ROW_BITS-1:0]          next_row_q;
  logic [POSITION_BITS-1:0]     next_position_q;
  logic                         next_first_output_q;
  logic                         next_after_virtual_q;

  logic [ROW_BITS-1:0]          plane_row_q [PLANES];
  logic [POSITION_BITS-1:0]     plane_position_q [PLANES];
  logic                         plane_first_output_q [PLANES];
  logic                         plane_after_virtual_q [PLANES];

  logic                         handoff;
  logic                         start_first;
  logic [ORIGIN_BITS-1:0]       start_origin;
  logic [INDEX_BITS:0]          row_index;
  logic [POSITION_BITS-1:0]     following_position;
  logic [INDEX_BITS-1:0]        following_index;
  logic                         row_active;
  logic                         row_last_output;
  logic [SCALED_BITS-1:0]       row_scaled;

  logic                         row_active_q;
  logic [1:0]                   row_plane_q;
  logic                         row_first_output_q;
  logic                         row_last_output_q;
  logic                         row_first_q;
  logic                         row_virtual_q;
  logic [PHASE_BITS-1:0]        row_phase_q;
  logic [COLUMN_BITS-1:0]       column_q;
  logic [COLUMN_BITS-1:0]       plane_base;
  logic [COLUMN_BITS-1:0]       line_column;

  logic [1:0]                   lane_s6_valid;
  logic                         active_s6_q;
  logic                         last_s6_q;
  logic [3:0]                   user_s6_q;
  logic [1:0]                   lane_s7_valid;
  logic                         active_s7_q;
  logic                         last_s7_q;
  logic [3:0]                   user_s7_q;
  logic [1:0]                   lane_s8_valid;
  logic                         last_s8_q;
  logic [3:0]                   user_s8_q;

  logic [SAMPLE_BITS-1:0]       lane0_s7_sample;
  logic [SAMPLE_BITS-1:0]       lane1_s7_sample;
  logic [4*TERM_BITS-1:0]       lane0_s8_product;
  logic [4*TERM_BITS-1:0]       lane1_s8_product;

  logic                         even_read_en;
  logic [ADDR_BITS-1:0]         even_read_addr;
  logic [63:0]                  even_read_data;
  logic                         even_write_en;
  logic [ADDR_BITS-1:0]         even_write_addr;
  logic [63:0]                  even_write_data;
  logic [63:0]                  even_write_mask;
  logic                         odd_read_en;
  logic [ADDR_BITS-1:0]         odd_read_addr;
  logic [63:0]                  odd_read_data;
  logic                         odd_write_en;
  logic [ADDR_BITS-1:0]         odd_write_addr;
  logic [63:0]                  odd_write_data;
  logic [63:0]                  odd_write_mask;

  // Gate the engine clock while the engine is off
  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .local_reset (rst),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Carry octave 1 beside the octave 2 stages
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      octave1_s4_valid <= 2'b00;
      octave1_s5_valid <= 2'b00;
    end else begin
      octave1_s4_valid <= octave1_valid;
      octave1_s5_valid <= octave1_s4_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    octave1_s4_data <= octave1_data;
    octave1_s4_row_start <= octave1_row_start;
    octave1_s4_row_end <= octave1_row_end;
    octave1_s4_plane <= octave1_plane;
    octave1_s4_first_row <= octave1_first_row;
    octave1_s4_virtual <= octave1_virtual;
    octave1_s5_data <= octave1_s4_data;
    octave1_s5_row_start <= octave1_s4_row_start;
    octave1_s5_row_end <= octave1_s4_row_end;
    octave1_s5_plane <= octave1_s4_plane;
    octave1_s5_first_row <= octave1_s4_first_row;
    octave1_s5_virtual <= octave1_s4_virtual;
  end

  // Select the source
  assign event_valid = source ? octave2_valid : (|octave1_s5_valid);
  assign sample0 = source ? octave2_data : octave1_s5_data[SAMPLE_BITS-1:0];
  assign sample1 = octave1_s5_data[2*SAMPLE_BITS-1:SAMPLE_BITS];
  assign row_start = event_valid & (source ? octave2_row_start : octave1_s5_row_start);
  assign row_end = event_valid & (source ? octave2_row_end : octave1_s5_row_end);
  assign event_plane = source ? octave2_plane : octave1_s5_plane;
  assign event_first_row = source ? octave2_first_row : octave1_s5_first_row;
  assign event_virtual = source ? octave2_virtual : octave1_s5_virtual;

  // Count the events of the row on the bus
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      row_open_q <= 1'b0;
      event_index_q <= 2'd0;
    end else if (row_start) begin
      row_open_q <= 1'b1;
      event_index_q <= 2'd1;
    end else if (event_valid) begin
      if (row_end) begin
        row_open_q <= 1'b0;
      end
      if (event_index_q != 2'd3) begin
        event_index_q <= event_index_q + 2'd1;
      end
    end
  end

  // Run the row's tail after its last sample
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      tail_count_q <= 2'd0;
    end else if (row_slot & row_end) begin
      tail_count_q <= source ? 2'd3 : 2'd1;
    end else if (tail) begin
      tail_count_q <= tail_count_q - 2'd1;
    end
  end

  assign tail = tail_count_q != 2'd0;
  assign tail_last = tail_count_q == 2'd1;

  // Take a plan slot for every event that can complete outputs
  assign row_slot = event_valid & row_open_q & (row_end | (!row_start & (event_index_q >= (source ? 2'd3 : 2'd2))));
  assign slot = tail | row_slot;

  // Start the positions of a row early enough for its first possible output
  assign position_init = source ? row_start : (octave1_s4_valid[1] & octave1_s4_row_start);
  assign init_plane = source ? octave2_plane : octave1_s4_plane;
  assign init_origin = (init_plane == PLANE_Y) ? origin_x_luma : origin_x_chroma;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      init_delay_q <= 2'b00;
    end else begin
      init_delay_q <= {init_delay_q[0], position_init};
    end
  end

  assign shift = slot | (|init_delay_q);

  trim_position u_position (
    .clk         (engine_clk),
    .rst         (rst),
    .source      (source),
    .step_x      (step_x),
    .origin_x    (init_origin),
    .hcoef       (hcoef),
    .init        (position_init),
    .shift       (shift),
    .lane0_coef  (lane0_coef),
    .lane1_coef  (lane1_coef),
    .count       (plan_count),
    .lane0_late  (lane0_late),
    .next_count  (next_count)
  );

  assign lane_valid[0] = slot & (plan_count != 2'd0);
  assign lane_valid[1] = slot & plan_count[1];

  // Mark the row's last sample, which only a tail event completes
  assign row_last = tail & (tail_last | ((tail_count_q == 2'd2) & (next_count == 2'd0)));

  // Capture the next row's plane state
  assign start_first = event_first_row & !event_virtual;
  assign start_origin = (event_plane == PLANE_Y) ? origin_y_luma : origin_y_chroma;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      next_pending_q <= 1'b0;
    end else if (row_start) begin
      next_pending_q <= 1'b1;
    end else if (handoff) begin
      next_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (row_start) begin
      next_plane_q <= event_plane;
      next_virtual_q <= event_virtual;
      next_first_q <= start_first;
      next_row_q <= start_first ? ROW_BITS'(0) : plane_row_q[event_plane];
      next_position_q <= start_first ? POSITION_BITS'(start_origin) : plane_position_q[event_plane];
      next_first_output_q <= start_first | plane_first_output_q[event_plane];
      next_after_virtual_q <= plane_after_virtual_q[event_plane];
    end
  end

  // Hand the row over once the previous row's tail is done
  assign handoff = next_pending_q & (tail_count_q <= 2'd1);
  assign row_index = {1'b0, next_position_q[POSITION_BITS-1:FRACTION_BITS]} + (INDEX_BITS+1)'(2);
  assign row_active = row_index == (INDEX_BITS+1)'(next_row_q);
  assign following_position = next_position_q + POSITION_BITS'(step_y);
  assign following_index = following_position[POSITION_BITS-1:FRACTION_BITS];
  assign row_last_output = next_virtual_q & (next_after_virtual_q | (following_index >= INDEX_BITS'(next_row_q)));
  assign row_scaled = SCALED_BITS'(next_position_q[FRACTION_BITS-1:0]) * SCALED_BITS'(TRIM_PHASES);

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        plane_row_q[plane] <= '0;
        plane_first_output_q[plane] <= 1'b0;
        plane_after_virtual_q[plane] <= 1'b0;
      end
    end else if (handoff) begin
      plane_row_q[next_plane_q] <= next_row_q + ROW_BITS'(1);
      plane_first_output_q[next_plane_q] <= next_first_output_q & !row_active;
      plane_after_virtual_q[next_plane_q] <= next_virtual_q;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (handoff) begin
      plane_position_q[next_plane_q] <= row_active ? following_position : next_position_q;
    end
  end

  // Row context of the events in the input stage
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      row_active_q <= 1'b0;
    end else if (handoff) begin
      row_active_q <= row_active;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (handoff) begin
      row_plane_q <= next_plane_q;
      row_first_output_q <= next_first_output_q;
      row_last_output_q <= row_last_output;
      row_first_q <= next_first_q;
      row_virtual_q <= next_virtual_q;
      row_phase_q <= row_scaled[SCALED_BITS-1:FRACTION_BITS];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst | handoff) begin
      column_q <= '0;
    end else if (lane_valid[0]) begin
      column_q <= column_q + COLUMN_BITS'(plan_count);
    end
  end

  // Place each plane in its own region of the line store
  always_comb begin
    case (row_plane_q)
      PLANE_CB: plane_base = CB_BASE;
      PLANE_CR: plane_base = CR_BASE;
      default:  plane_base = '0;
    endcase
  end

  assign line_column = plane_base + column_q;

  // Horizontal pass
  trim_horizontal u_horizontal (
    .clk             (engine_clk),
    .source          (source),
    .event_valid     (event_valid),
    .row_start       (row_start),
    .row_end         (row_end),
    .sample0         (sample0),
    .sample1         (sample1),
    .tail            (tail),
    .tail_last       (tail_last),
    .lane0_late      (lane0_late),
    .lane0_coef      (lane0_coef),
    .lane1_coef      (lane1_coef),
    .lane0_s7_sample (lane0_s7_sample),
    .lane1_s7_sample (lane1_s7_sample)
  );

  // Output flags in flight
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      lane_s6_valid <= 2'b00;
      lane_s7_valid <= 2'b00;
      lane_s8_valid <= 2'b00;
    end else begin
      lane_s6_valid <= lane_valid;
      lane_s7_valid <= lane_s6_valid;
      lane_s8_valid <= lane_s7_valid & {2{active_s7_q}};
    end
  end

  always_ff @(posedge engine_clk) begin
    active_s6_q <= row_active_q;
    last_s6_q <= row_last;
    user_s6_q <= {row_last_output_q, row_first_output_q, row_plane_q};
    active_s7_q <= active_s6_q;
    last_s7_q <= last_s6_q;
    user_s7_q <= user_s6_q;
    last_s8_q <= last_s7_q;
    user_s8_q <= user_s7_q;
  end

  // Vertical pass and line store
  trim_vertical #(
    .STORE_WORDS (STORE_WORDS)
  ) u_vertical (
    .clk              (engine_clk),
    .rst              (rst),
    .lane_valid       (lane_valid),
    .column           (line_column),
    .first_column     (column_q == '0),
    .first_row        (row_first_q),
    .virtual_row      (row_virtual_q),
    .row_phase        (row_phase_q),
    .vcoef            (vcoef),
    .lane_s6_valid    (lane_s6_valid),
    .lane0_s7_sample  (lane0_s7_sample),
    .lane1_s7_sample  (lane1_s7_sample),
    .even_read_en     (even_read_en),
    .even_read_addr   (even_read_addr),
    .even_read_data   (even_read_data),
    .even_write_en    (even_write_en),
    .even_write_addr  (even_write_addr),
    .even_write_data  (even_write_data),
    .even_write_mask  (even_write_mask),
    .odd_read_en      (odd_read_en),
    .odd_read_addr    (odd_read_addr),
    .odd_read_data    (odd_read_data),
    .odd_write_en     (odd_write_en),
    .odd_write_addr   (odd_write_addr),
    .odd_write_data   (odd_write_data),
    .odd_write_mask   (odd_write_mask),
    .lane0_s8_product (lane0_s8_product),
    .lane1_s8_product (lane1_s8_product)
  );

  sram_1r1w #(
    .DEPTH (STORE_WORDS)
  ) u_store_even (
    .clk         (engine_clk),
    .test_enable (scan_en),
    .read_en     (even_read_en),
    .read_addr   (even_read_addr),
    .read_data   (even_read_data),
    .write_en    (even_write_en),
    .write_addr  (even_write_addr),
    .write_data  (even_write_data),
    .write_mask  (even_write_mask)
  );

  sram_1r1w #(
    .DEPTH (STORE_WORDS)
  ) u_store_odd (
    .clk         (engine_clk),
    .test_enable (scan_en),
    .read_en     (odd_read_en),
    .read_addr   (odd_read_addr),
    .read_data   (odd_read_data),
    .write_en    (odd_write_en),
    .write_addr  (odd_write_addr),
    .write_data  (odd_write_data),
    .write_mask  (odd_write_mask)
  );

  // Rendition port
  rendition_egress u_egress (
    .clk              (engine_clk),
    .rst              (rst),
    .lane_s8_valid    (lane_s8_valid),
    .last_s8          (last_s8_q),
    .user_s8          (user_s8_q),
    .lane0_s8_product (lane0_s8_product),
    .lane1_s8_product (lane1_s8_product),
    .ren_tdata        (ren_tdata),
    .ren_tuser        (ren_tuser),
    .ren_tkeep        (ren_tkeep),
    .ren_tlast        (ren_tlast),
    .ren_tvalid       (ren_tvalid)
  );

endmodule
