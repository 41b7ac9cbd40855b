// Octave decimation stage

module octave_stage
  import pyramid_pkg::*;
#(
  parameter int LEVEL = 1
)(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Beat bus, level 1
  input  logic        beat_valid,
  input  logic        beat_virtual,
  input  logic [39:0] beat_data,
  input  logic [1:0]  beat_plane,
  input  logic        beat_first_row,
  input  logic        beat_last_row,
  input  logic        beat_row_end,

  // Octave bus of the level above, levels 2 and 3
  input  logic [1:0]  upper_valid,
  input  logic [19:0] upper_data,
  input  logic        upper_row_start,
  input  logic        upper_row_end,
  input  logic [1:0]  upper_plane,
  input  logic        upper_first_row,
  input  logic        upper_last_row,
  input  logic        upper_virtual,

  // Octave bus out
  output logic [1:0]  octave_valid,
  output logic [19:0] octave_data,
  output logic        octave_row_start,
  output logic        octave_row_end,
  output logic [1:0]  octave_plane,
  output logic        octave_first_row,
  output logic        octave_last_row,
  output logic        octave_virtual
);

  // Running sums of one column, P in bits 13 to 0 and Q in bits 26 to 14
  localparam int SUMS_BITS = 27;

  if (LEVEL == 1) begin : level1

    localparam int ADDR_BITS = 7;

    logic [SAMPLE_BITS-1:0] current [4];
    logic                   row_open;
    logic                   end_pending;
    logic                   first_beat;
    logic                   lane0_event;

    logic                   new_first;
    logic                   new_odd;
    logic                   new_last;
    logic                   new_emits;
    logic                   new_reads;
    logic                   new_writes;
    logic                   new_first_output;
    logic                   new_last_output;

    logic                   context_first;
    logic                   context_odd;
    logic                   context_last;
    logic                   context_emits;
    logic                   context_reads;
    logic                   context_writes;
    logic                   context_first_output;
    logic                   context_last_output;
    logic                   context_virtual;
    logic [1:0]             context_plane;

    logic                   lane1_first;
    logic                   lane1_odd;
    logic                   lane1_last;
    logic                   lane1_emits;
    logic                   lane1_reads;
    logic                   lane1_writes;

    logic [SAMPLE_BITS-1:0] tap_s2_sample [4];
    logic [SAMPLE_BITS-1:0] filter_lane0;
    logic [SAMPLE_BITS-1:0] filter_lane1;

    logic [ADDR_BITS-1:0]   line_addr_even;
    logic [ADDR_BITS-1:0]   line_addr_odd;
    logic                   line_half_even;
    logic                   line_half_odd;
    logic [ADDR_BITS-1:0]   read_addr_even;
    logic                   read_half_even;
    logic                   read_even;
    logic                   read_odd;
    logic [63:0]            read_data_even;
    logic [63:0]            read_data_odd;

    logic [1:0]             filter_s2_emit;
    logic [1:0]             filter_s2_write;
    logic [SAMPLE_BITS-1:0] filter_s2_sample [2];
    logic [1:0]             filter_s2_first;
    logic [1:0]             filter_s2_odd;
    logic [1:0]             filter_s2_last;
    logic [1:0]             filter_s2_half;
    logic [ADDR_BITS-1:0]   filter_s2_addr [2];
    logic                   filter_s2_row_start;
    logic                   filter_s2_row_end;
    logic [1:0]             filter_s2_plane;
    logic                   filter_s2_first_row;
    logic                   filter_s2_last_row;
    logic                   filter_s2_virtual;

    logic [SUMS_BITS-1:0]   stored_sums [2];
    logic [SAMPLE_BITS-1:0] vertical_result [2];
    logic [13:0]            vertical_p [2];
    logic [12:0]            vertical_q [2];

    logic [1:0]             output_s3_valid;
    logic [SAMPLE_BITS-1:0] output_s3_sample [2];
    logic                   output_s3_row_start;
    logic                   output_s3_row_end;
    logic [1:0]             output_s3_plane;
    logic                   output_s3_first_row;
    logic                   output_s3_last_row;
    logic                   output_s3_virtual;
    logic [1:0]             store_s3_write;
    logic [ADDR_BITS-1:0]   store_s3_addr [2];
    logic [63:0]            store_s3_mask [2];
    logic [SUMS_BITS-1:0]   store_s3_sums [2];

    // Split the beat into samples
    for (genvar lane = 0; lane < 4; lane++) begin : split
      assign current[lane] = beat_data[lane*SAMPLE_BITS +: SAMPLE_BITS];
    end

    // Track the row and its virtual end event, one cycle after the last beat
    assign first_beat = beat_valid && !row_open;
    assign lane0_event = (beat_valid && row_open) || end_pending;

    always_ff @(posedge clk) begin
      if (rst) begin
        row_open <= 1'b0;
        end_pending <= 1'b0;
      end else begin
        if (beat_valid) begin
          row_open <= !beat_row_end;
        end
        end_pending <= beat_valid && beat_row_end;
      end
    end

    // Classify a new row
    octave_row_state u_row_state (
      .clk              (clk),
      .rst              (rst),
      .start            (first_beat),
      .plane            (beat_plane),
      .first_row        (beat_first_row),
      .last_row         (beat_last_row),
      .row_virtual      (beat_virtual),
      .row_first        (new_first),
      .row_odd          (new_odd),
      .row_last         (new_last),
      .row_emits        (new_emits),
      .row_reads        (new_reads),
      .row_writes       (new_writes),
      .output_first_row (new_first_output),
      .output_last_row  (new_last_output)
    );

    // Hold the row's class for its later events
    always_ff @(posedge clk) begin
      if (first_beat) begin
        context_first <= new_first;
        context_odd <= new_odd;
        context_last <= new_last;
        context_emits <= new_emits;
        context_reads <= new_reads;
        context_writes <= new_writes;
        context_first_output <= new_first_output;
        context_last_output <= new_last_output;
        context_virtual <= beat_virtual;
        context_plane <= beat_plane;
      end
    end

    // Give lane 1 the new row on a first beat, and lane 0 always the held row
    assign lane1_first = first_beat ? new_first : context_first;
    assign lane1_odd = first_beat ? new_odd : context_odd;
    assign lane1_last = first_beat ? new_last : context_last;
    assign lane1_emits = first_beat ? new_emits : context_emits;
    assign lane1_reads = first_beat ? new_reads : context_reads;
    assign lane1_writes = first_beat ? new_writes : context_writes;

    // Filter samples 2b - 1 and 2b, replicating the row's edges
    binomial_filter u_filter_lane0 (
      .tap0   (tap_s2_sample[0]),
      .tap1   (tap_s2_sample[1]),
      .tap2   (tap_s2_sample[2]),
      .tap3   (tap_s2_sample[3]),
      .tap4   (end_pending ? tap_s2_sample[3] : current[0]),
      .result (filter_lane0)
    );

    binomial_filter u_filter_lane1 (
      .tap0   (first_beat ? current[0] : tap_s2_sample[2]),
      .tap1   (first_beat ? current[0] : tap_s2_sample[3]),
      .tap2   (current[0]),
      .tap3   (current[1]),
      .tap4   (current[2]),
      .result (filter_lane1)
    );

    // Keep the previous beat
    always_ff @(posedge clk) begin
      if (beat_valid) begin
        for (int lane = 0; lane < 4; lane++) begin
          tap_s2_sample[lane] <= current[lane];
        end
      end
    end

    // Count columns, even ones (lane 1) and odd ones (lane 0)
    octave_line_address #(
      .ADDR_BITS (ADDR_BITS)
    ) u_line_even (
      .clk         (clk),
      .load        (first_beat),
      .plane       (beat_plane),
      .load_second (1'b1),
      .step        (beat_valid),
      .line_addr   (line_addr_even),
      .line_half   (line_half_even)
    );

    octave_line_address #(
      .ADDR_BITS (ADDR_BITS)
    ) u_line_odd (
      .clk         (clk),
      .load        (first_beat),
      .plane       (beat_plane),
      .load_second (1'b0),
      .step        (lane0_event),
      .line_addr   (line_addr_odd),
      .line_half   (line_half_odd)
    );

    // Read the sums one cycle ahead, the first beat's word straight from its plane
    assign read_addr_even = first_beat ? {beat_plane != PLANE_Y, beat_plane == PLANE_CR, (ADDR_BITS-2)'(0)} : line_addr_even;
    assign read_half_even = first_beat ? 1'b0 : line_half_even;
    assign read_even = beat_valid && lane1_reads;
    assign read_odd = lane0_event && context_reads;

    // Drive each store's write mask from its own register copies
    for (genvar lane = 0; lane < 2; lane++) begin : g_mask
      write_mask_driver #(
        .FIELD_BITS (SUMS_BITS)
      ) u_mask (
        .clk        (clk),
        .high_in    (filter_s2_half[lane]),
        .write_mask (store_s3_mask[lane])
      );
    end

    sram_1r1w #(
      .DEPTH (128)
    ) u_store_even (
      .clk         (clk),
      .test_enable (scan_en),
      .read_en     (read_even),
      .read_addr   (read_addr_even),
      .read_data   (read_data_even),
      .write_en    (store_s3_write[1]),
      .write_addr  (store_s3_addr[1]),
      .write_data  ({5'd0, store_s3_sums[1], 5'd0, store_s3_sums[1]}),
      .write_mask  (store_s3_mask[1])
    );

    sram_1r1w #(
      .DEPTH (128)
    ) u_store_odd (
      .clk         (clk),
      .test_enable (scan_en),
      .read_en     (read_odd),
      .read_addr   (line_addr_odd),
      .read_data   (read_data_odd),
      .write_en    (store_s3_write[0]),
      .write_addr  (store_s3_addr[0]),
      .write_data  ({5'd0, store_s3_sums[0], 5'd0, store_s3_sums[0]}),
      .write_mask  (store_s3_mask[0])
    );

    // Register the horizontal stage
    always_ff @(posedge clk) begin
      if (rst) begin
        filter_s2_emit <= 2'b00;
        filter_s2_write <= 2'b00;
        filter_s2_row_start <= 1'b0;
        filter_s2_row_end <= 1'b0;
      end else begin
        filter_s2_emit[0] <= lane0_event && context_emits;
        filter_s2_emit[1] <= beat_valid && lane1_emits;
        filter_s2_write[0] <= lane0_event && context_writes;
        filter_s2_write[1] <= beat_valid && lane1_writes;
        filter_s2_row_start <= first_beat && new_emits;
        filter_s2_row_end <= end_pending && context_emits;
      end
    end

    always_ff @(posedge clk) begin
      filter_s2_sample[0] <= filter_lane0;
      filter_s2_sample[1] <= filter_lane1;
      filter_s2_first[0] <= context_first;
      filter_s2_first[1] <= lane1_first;
      filter_s2_odd[0] <= context_odd;
      filter_s2_odd[1] <= lane1_odd;
      filter_s2_last[0] <= context_last;
      filter_s2_last[1] <= lane1_last;
      filter_s2_half[0] <= line_half_odd;
      filter_s2_half[1] <= read_half_even;
      filter_s2_addr[0] <= line_addr_odd;
      filter_s2_addr[1] <= read_addr_even;
      filter_s2_plane <= first_beat ? beat_plane : context_plane;
      filter_s2_first_row <= first_beat ? new_first_output : context_first_output;
      filter_s2_last_row <= first_beat ? new_last_output : context_last_output;
      filter_s2_virtual <= first_beat ? beat_virtual : context_virtual;
    end

    // Pick each lane's column from its word
    assign stored_sums[0] = filter_s2_half[0] ? read_data_odd[32 +: SUMS_BITS] : read_data_odd[0 +: SUMS_BITS];
    assign stored_sums[1] = filter_s2_half[1] ? read_data_even[32 +: SUMS_BITS] : read_data_even[0 +: SUMS_BITS];

    // Filter vertically
    for (genvar lane = 0; lane < 2; lane++) begin : vertical
      octave_vertical u_vertical (
        .sample    (filter_s2_sample[lane]),
        .sum_p     (stored_sums[lane][13:0]),
        .sum_q     (stored_sums[lane][26:14]),
        .row_first (filter_s2_first[lane]),
        .row_odd   (filter_s2_odd[lane]),
        .row_last  (filter_s2_last[lane]),
        .result    (vertical_result[lane]),
        .next_p    (vertical_p[lane]),
        .next_q    (vertical_q[lane])
      );
    end

    // Register the vertical stage and the sums to write back
    always_ff @(posedge clk) begin
      if (rst) begin
        output_s3_valid <= 2'b00;
        output_s3_row_start <= 1'b0;
        output_s3_row_end <= 1'b0;
        store_s3_write <= 2'b00;
      end else begin
        output_s3_valid <= filter_s2_emit;
        output_s3_row_start <= filter_s2_row_start;
        output_s3_row_end <= filter_s2_row_end;
        store_s3_write <= filter_s2_write;
      end
    end

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 2; lane++) begin
        output_s3_sample[lane] <= vertical_result[lane];
        store_s3_addr[lane] <= filter_s2_addr[lane];
        store_s3_sums[lane] <= {vertical_q[lane], vertical_p[lane]};
      end
      output_s3_plane <= filter_s2_plane;
      output_s3_first_row <= filter_s2_first_row;
      output_s3_last_row <= filter_s2_last_row;
      output_s3_virtual <= filter_s2_virtual;
    end

    assign octave_valid = output_s3_valid;
    assign octave_data = {output_s3_sample[1], output_s3_sample[0]};
    assign octave_row_start = output_s3_row_start;
    assign octave_row_end = output_s3_row_end;
    assign octave_plane = output_s3_plane;
    assign octave_first_row = output_s3_first_row;
    assign octave_last_row = output_s3_last_row;
    assign octave_virtual = output_s3_virtual;

  end else if (LEVEL == 2) begin : level2

    localparam int ADDR_BITS = 7;

    logic [SAMPLE_BITS-1:0] lane0_sample;
    logic [SAMPLE_BITS-1:0] lane1_sample;
    logic                   lane0_event;
    logic                   start;
    logic                   first_column;

    logic                   new_first;
    logic                   new_odd;
    logic                   new_last;
    logic                   new_emits;
    logic                   new_reads;
    logic                   new_writes;
    logic                   new_first_output;
    logic                   new_last_output;

    logic                   context_first;
    logic                   context_odd;
    logic                   context_last;
    logic                   context_emits;
    logic                   context_reads;
    logic                   context_writes;
    logic                   context_first_output;
    logic                   context_last_output;
    logic                   context_virtual;
    logic [1:0]             context_plane;

    logic [SAMPLE_BITS-1:0] tap_s4_sample [3];
    logic [SAMPLE_BITS-1:0] filter_result;

    logic [ADDR_BITS-1:0]   line_addr;
    logic                   line_half;
    logic [63:0]            read_data;

    logic                   filter_s4_emit;
    logic                   filter_s4_write;
    logic [SAMPLE_BITS-1:0] filter_s4_sample;
    logic                   filter_s4_first;
    logic                   filter_s4_odd;
    logic                   filter_s4_last;
    logic                   filter_s4_half;
    logic [ADDR_BITS-1:0]   filter_s4_addr;
    logic                   filter_s4_row_start;
    logic                   filter_s4_row_end;
    logic [1:0]             filter_s4_plane;
    logic                   filter_s4_first_row;
    logic                   filter_s4_last_row;
    logic                   filter_s4_virtual;

    logic [SUMS_BITS-1:0]   stored_sums;
    logic [SAMPLE_BITS-1:0] vertical_result;
    logic [13:0]            vertical_p;
    logic [12:0]            vertical_q;

    logic                   output_s5_valid;
    logic [SAMPLE_BITS-1:0] output_s5_sample;
    logic                   output_s5_row_start;
    logic                   output_s5_row_end;
    logic [1:0]             output_s5_plane;
    logic                   output_s5_first_row;
    logic                   output_s5_last_row;
    logic                   output_s5_virtual;
    logic                   store_s5_write;
    logic [ADDR_BITS-1:0]   store_s5_addr;
    logic [63:0]            store_s5_mask;
    logic [SUMS_BITS-1:0]   store_s5_sums;

    // Start a row on lane 1 alone, and take octave 1 sample 2d + 1 from lane 0
    assign lane0_sample = upper_data[0 +: SAMPLE_BITS];
    assign lane1_sample = upper_data[SAMPLE_BITS +: SAMPLE_BITS];
    assign lane0_event = upper_valid[0];
    assign start = upper_valid[1] && upper_row_start;

    always_ff @(posedge clk) begin
      if (rst) begin
        first_column <= 1'b0;
      end else if (start) begin
        first_column <= 1'b1;
      end else if (lane0_event) begin
        first_column <= 1'b0;
      end
    end

    // Classify a new row
    octave_row_state u_row_state (
      .clk              (clk),
      .rst              (rst),
      .start            (start),
      .plane            (upper_plane),
      .first_row        (upper_first_row),
      .last_row         (upper_last_row),
      .row_virtual      (upper_virtual),
      .row_first        (new_first),
      .row_odd          (new_odd),
      .row_last         (new_last),
      .row_emits        (new_emits),
      .row_reads        (new_reads),
      .row_writes       (new_writes),
      .output_first_row (new_first_output),
      .output_last_row  (new_last_output)
    );

    always_ff @(posedge clk) begin
      if (start) begin
        context_first <= new_first;
        context_odd <= new_odd;
        context_last <= new_last;
        context_emits <= new_emits;
        context_reads <= new_reads;
        context_writes <= new_writes;
        context_first_output <= new_first_output;
        context_last_output <= new_last_output;
        context_virtual <= upper_virtual;
        context_plane <= upper_plane;
      end
    end

    // Filter sample d from octave 1 samples 2d - 2 to 2d + 2, replicating the row's edges
    binomial_filter u_filter (
      .tap0   (tap_s4_sample[0]),
      .tap1   (tap_s4_sample[1]),
      .tap2   (tap_s4_sample[2]),
      .tap3   (lane0_sample),
      .tap4   (upper_row_end ? lane0_sample : lane1_sample),
      .result (filter_result)
    );

    always_ff @(posedge clk) begin
      if (start) begin
        for (int index = 0; index < 3; index++) begin
          tap_s4_sample[index] <= lane1_sample;
        end
      end else if (lane0_event) begin
        tap_s4_sample[0] <= tap_s4_sample[2];
        tap_s4_sample[1] <= lane0_sample;
        tap_s4_sample[2] <= lane1_sample;
      end
    end

    // Count columns and read the sums one cycle ahead
    octave_line_address #(
      .ADDR_BITS (ADDR_BITS)
    ) u_line (
      .clk         (clk),
      .load        (start),
      .plane       (upper_plane),
      .load_second (1'b0),
      .step        (lane0_event),
      .line_addr   (line_addr),
      .line_half   (line_half)
    );

    // Drive the store's write mask from its own register copies
    write_mask_driver #(
      .FIELD_BITS (SUMS_BITS)
    ) u_mask (
      .clk        (clk),
      .high_in    (filter_s4_half),
      .write_mask (store_s5_mask)
    );

    sram_1r1w #(
      .DEPTH (128)
    ) u_store (
      .clk         (clk),
      .test_enable (scan_en),
      .read_en     (lane0_event && context_reads),
      .read_addr   (line_addr),
      .read_data   (read_data),
      .write_en    (store_s5_write),
      .write_addr  (store_s5_addr),
      .write_data  ({5'd0, store_s5_sums, 5'd0, store_s5_sums}),
      .write_mask  (store_s5_mask)
    );

    // Register the horizontal stage
    always_ff @(posedge clk) begin
      if (rst) begin
        filter_s4_emit <= 1'b0;
        filter_s4_write <= 1'b0;
        filter_s4_row_start <= 1'b0;
        filter_s4_row_end <= 1'b0;
      end else begin
        filter_s4_emit <= lane0_event && context_emits;
        filter_s4_write <= lane0_event && context_writes;
        filter_s4_row_start <= lane0_event && first_column && context_emits;
        filter_s4_row_end <= lane0_event && upper_row_end && context_emits;
      end
    end

    always_ff @(posedge clk) begin
      filter_s4_sample <= filter_result;
      filter_s4_first <= context_first;
      filter_s4_odd <= context_odd;
      filter_s4_last <= context_last;
      filter_s4_half <= line_half;
      filter_s4_addr <= line_addr;
      filter_s4_plane <= context_plane;
      filter_s4_first_row <= context_first_output;
      filter_s4_last_row <= context_last_output;
      filter_s4_virtual <= context_virtual;
    end

    // Filter vertically
    assign stored_sums = filter_s4_half ? read_data[32 +: SUMS_BITS] : read_data[0 +: SUMS_BITS];

    octave_vertical u_vertical (
      .sample    (filter_s4_sample),
      .sum_p     (stored_sums[13:0]),
      .sum_q     (stored_sums[26:14]),
      .row_first (filter_s4_first),
      .row_odd   (filter_s4_odd),
      .row_last  (filter_s4_last),
      .result    (vertical_result),
      .next_p    (vertical_p),
      .next_q    (vertical_q)
    );

    // Register the vertical stage and the sums to write back
    always_ff @(posedge clk) begin
      if (rst) begin
        output_s5_valid <= 1'b0;
        output_s5_row_start <= 1'b0;
        output_s5_row_end <= 1'b0;
        store_s5_write <= 1'b0;
      end else begin
        output_s5_valid <= filter_s4_emit;
        output_s5_row_start <= filter_s4_row_start;
        output_s5_row_end <= filter_s4_row_end;
        store_s5_write <= filter_s4_write;
      end
    end

    always_ff @(posedge clk) begin
      output_s5_sample <= vertical_result;
      output_s5_plane <= filter_s4_plane;
      output_s5_first_row <= filter_s4_first_row;
      output_s5_last_row <= filter_s4_last_row;
      output_s5_virtual <= filter_s4_virtual;
      store_s5_addr <= filter_s4_addr;
      store_s5_sums <= {vertical_q, vertical_p};
    end

    assign octave_valid = {1'b0, output_s5_valid};
    assign octave_data = {{SAMPLE_BITS{1'b0}}, output_s5_sample};
    assign octave_row_start = output_s5_row_start;
    assign octave_row_end = output_s5_row_end;
    assign octave_plane = output_s5_plane;
    assign octave_first_row = output_s5_first_row;
    assign octave_last_row = output_s5_last_row;
    assign octave_virtual = output_s5_virtual;

  end else begin : level3

    localparam int ADDR_BITS = 6;

    logic [SAMPLE_BITS-1:0] sample;
    logic                   sample_event;
    logic                   start;
    logic                   end_pending;
    logic                   next_odd;
    logic                   produce;
    logic                   first_column;

    logic                   new_first;
    logic                   new_odd;
    logic                   new_last;
    logic                   new_emits;
    logic                   new_reads;
    logic                   new_writes;
    logic                   new_first_output;
    logic                   new_last_output;

    logic                   context_first;
    logic                   context_odd;
    logic                   context_last;
    logic                   context_emits;
    logic                   context_reads;
    logic                   context_writes;
    logic                   context_first_output;
    logic                   context_last_output;
    logic                   context_virtual;
    logic [1:0]             context_plane;

    logic [SAMPLE_BITS-1:0] tap_s6_sample [4];
    logic [SAMPLE_BITS-1:0] filter_result;

    logic [ADDR_BITS-1:0]   line_addr;
    logic                   line_half;
    logic [63:0]            read_data;

    logic                   filter_s6_emit;
    logic                   filter_s6_write;
    logic [SAMPLE_BITS-1:0] filter_s6_sample;
    logic                   filter_s6_first;
    logic                   filter_s6_odd;
    logic                   filter_s6_last;
    logic                   filter_s6_half;
    logic [ADDR_BITS-1:0]   filter_s6_addr;
    logic                   filter_s6_row_start;
    logic                   filter_s6_row_end;
    logic [1:0]             filter_s6_plane;
    logic                   filter_s6_first_row;
    logic                   filter_s6_last_row;
    logic                   filter_s6_virtual;

    logic [SUMS_BITS-1:0]   stored_sums;
    logic [SAMPLE_BITS-1:0] vertical_result;
    logic [13:0]            vertical_p;
    logic [12:0]            vertical_q;

    logic                   output_s7_valid;
    logic [SAMPLE_BITS-1:0] output_s7_sample;
    logic                   output_s7_row_start;
    logic                   output_s7_row_end;
    logic [1:0]             output_s7_plane;
    logic                   output_s7_first_row;
    logic                   output_s7_last_row;
    logic                   output_s7_virtual;
    logic                   store_s7_write;
    logic [ADDR_BITS-1:0]   store_s7_addr;
    logic [63:0]            store_s7_mask;
    logic [SUMS_BITS-1:0]   store_s7_sums;

    // Produce sample f when octave 2 sample 2f + 2 arrives, the last one cycle after the row's end
    assign sample = upper_data[0 +: SAMPLE_BITS];
    assign sample_event = upper_valid[0];
    assign start = sample_event && upper_row_start;
    assign produce = (sample_event && !start && !next_odd) || end_pending;

    always_ff @(posedge clk) begin
      if (rst) begin
        end_pending <= 1'b0;
        first_column <= 1'b0;
      end else begin
        end_pending <= sample_event && upper_row_end;
        if (start) begin
          first_column <= 1'b1;
        end else if (produce) begin
          first_column <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        next_odd <= 1'b1;
      end else if (sample_event) begin
        next_odd <= !next_odd;
      end
    end

    // Classify a new row
    octave_row_state u_row_state (
      .clk              (clk),
      .rst              (rst),
      .start            (start),
      .plane            (upper_plane),
      .first_row        (upper_first_row),
      .last_row         (upper_last_row),
      .row_virtual      (upper_virtual),
      .row_first        (new_first),
      .row_odd          (new_odd),
      .row_last         (new_last),
      .row_emits        (new_emits),
      .row_reads        (new_reads),
      .row_writes       (new_writes),
      .output_first_row (new_first_output),
      .output_last_row  (new_last_output)
    );

    always_ff @(posedge clk) begin
      if (start) begin
        context_first <= new_first;
        context_odd <= new_odd;
        context_last <= new_last;
        context_emits <= new_emits;
        context_reads <= new_reads;
        context_writes <= new_writes;
        context_first_output <= new_first_output;
        context_last_output <= new_last_output;
        context_virtual <= upper_virtual;
        context_plane <= upper_plane;
      end
    end

    // Filter sample f from octave 2 samples 2f - 2 to 2f + 2, replicating the row's edges
    binomial_filter u_filter (
      .tap0   (tap_s6_sample[0]),
      .tap1   (tap_s6_sample[1]),
      .tap2   (tap_s6_sample[2]),
      .tap3   (tap_s6_sample[3]),
      .tap4   (end_pending ? tap_s6_sample[3] : sample),
      .result (filter_result)
    );

    always_ff @(posedge clk) begin
      if (start) begin
        for (int index = 0; index < 4; index++) begin
          tap_s6_sample[index] <= sample;
        end
      end else if (sample_event) begin
        tap_s6_sample[0] <= tap_s6_sample[1];
        tap_s6_sample[1] <= tap_s6_sample[2];
        tap_s6_sample[2] <= tap_s6_sample[3];
        tap_s6_sample[3] <= sample;
      end
    end

    // Count columns and read the sums one cycle ahead
    octave_line_address #(
      .ADDR_BITS (ADDR_BITS)
    ) u_line (
      .clk         (clk),
      .load        (start),
      .plane       (upper_plane),
      .load_second (1'b0),
      .step        (produce),
      .line_addr   (line_addr),
      .line_half   (line_half)
    );

    // Drive the store's write mask from its own register copies
    write_mask_driver #(
      .FIELD_BITS (SUMS_BITS)
    ) u_mask (
      .clk        (clk),
      .high_in    (filter_s6_half),
      .write_mask (store_s7_mask)
    );

    sram_1r1w #(
      .DEPTH (64)
    ) u_store (
      .clk         (clk),
      .test_enable (scan_en),
      .read_en     (produce && context_reads),
      .read_addr   (line_addr),
      .read_data   (read_data),
      .write_en    (store_s7_write),
      .write_addr  (store_s7_addr),
      .write_data  ({5'd0, store_s7_sums, 5'd0, store_s7_sums}),
      .write_mask  (store_s7_mask)
    );

    // Register the horizontal stage
    always_ff @(posedge clk) begin
      if (rst) begin
        filter_s6_emit <= 1'b0;
        filter_s6_write <= 1'b0;
        filter_s6_row_start <= 1'b0;
        filter_s6_row_end <= 1'b0;
      end else begin
        filter_s6_emit <= produce && context_emits;
        filter_s6_write <= produce && context_writes;
        filter_s6_row_start <= produce && first_column && context_emits;
        filter_s6_row_end <= end_pending && context_emits;
      end
    end

    always_ff @(posedge clk) begin
      filter_s6_sample <= filter_result;
      filter_s6_first <= context_first;
      filter_s6_odd <= context_odd;
      filter_s6_last <= context_last;
      filter_s6_half <= line_half;
      filter_s6_addr <= line_addr;
      filter_s6_plane <= context_plane;
      filter_s6_first_row <= context_first_output;
      filter_s6_last_row <= context_last_output;
      filter_s6_virtual <= context_virtual;
    end

    // Filter vertically
    assign stored_sums = filter_s6_half ? read_data[32 +: SUMS_BITS] : read_data[0 +: SUMS_BITS];

    octave_vertical u_vertical (
      .sample    (filter_s6_sample),
      .sum_p     (stored_sums[13:0]),
      .sum_q     (stored_sums[26:14]),
      .row_first (filter_s6_first),
      .row_odd   (filter_s6_odd),
      .row_last  (filter_s6_last),
      .result    (vertical_result),
      .next_p    (vertical_p),
      .next_q    (vertical_q)
    );

    // Register the vertical stage and the sums to write back
    always_ff @(posedge clk) begin
      if (rst) begin
        output_s7_valid <= 1'b0;
        output_s7_row_start <= 1'b0;
        output_s7_row_end <= 1'b0;
        store_s7_write <= 1'b0;
      end else begin
        output_s7_valid <= filter_s6_emit;
        output_s7_row_start <= filter_s6_row_start;
        output_s7_row_end <= filter_s6_row_end;
        store_s7_write <= filter_s6_write;
      end
    end

    always_ff @(posedge clk) begin
      output_s7_sample <= vertical_result;
      output_s7_plane <= filter_s6_plane;
      output_s7_first_row <= filter_s6_first_row;
      output_s7_last_row <= filter_s6_last_row;
      output_s7_virtual <= filter_s6_virtual;
      store_s7_addr <= filter_s6_addr;
      store_s7_sums <= {vertical_q, vertical_p};
    end

    assign octave_valid = {1'b0, output_s7_valid};
    assign octave_data = {{SAMPLE_BITS{1'b0}}, output_s7_sample};
    assign octave_row_start = output_s7_row_start;
    assign octave_row_end = output_s7_row_end;
    assign octave_plane = output_s7_plane;
    assign octave_first_row = output_s7_first_row;
    assign octave_last_row = output_s7_last_row;
    assign octave_virtual = output_s7_virtual;

  end

endmodule
