// Motion search

module motion_search
  import pyramid_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        hold_now,
  input  logic        scan_en,

  // Reference stream
  input  logic [63:0] ref_tdata,
  input  logic [4:0]  ref_tuser,
  input  logic        ref_tlast,
  input  logic        ref_tvalid,
  output logic        ref_tready,

  // Motion records
  output logic        mo_valid,
  output logic [63:0] mo_data
);

  // Gate the window store registers
  logic store_clk;
  logic store_enable;
  logic search_active;

  assign store_enable = search_active | ref_tready;

  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_enable),
    .local_reset (rst),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // Load blocks into the store
  logic        write_even;
  logic        write_odd;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        pending_ready;
  logic        pending_half;
  logic [4:0]  pending_rows;
  logic [1:0]  pending_column;
  logic        pending_slot;
  logic [2:0]  pending_block;
  logic [5:0]  pending_band;
  logic        pending_take;
  logic [3:0]  search_pass;
  logic [4:0]  search_rows;

  window_loader u_loader (
    .clk            (clk),
    .store_clk      (store_clk),
    .rst            (rst),
    .hold_now       (hold_now),
    .ref_tdata      (ref_tdata),
    .ref_tuser      (ref_tuser),
    .ref_tlast      (ref_tlast),
    .ref_tvalid     (ref_tvalid),
    .ref_tready     (ref_tready),
    .search_active  (search_active),
    .search_pass    (search_pass),
    .search_rows    (search_rows),
    .pending_take   (pending_take),
    .write_even     (write_even),
    .write_odd      (write_odd),
    .write_address  (write_address),
    .write_data     (write_data),
    .pending_ready  (pending_ready),
    .pending_half   (pending_half),
    .pending_rows   (pending_rows),
    .pending_column (pending_column),
    .pending_slot   (pending_slot),
    .pending_block  (pending_block),
    .pending_band   (pending_band)
  );

  // Sequence the search
  logic        read_even;
  logic [6:0]  read_address_even;
  logic        read_odd;
  logic [6:0]  read_address_odd;
  logic        window_half;
  logic [8:0]  window_step;
  logic        load_hold_even;
  logic        load_hold_odd;
  logic        load_current_even;
  logic        load_current_odd;
  logic        load_current_row;
  logic        step_valid;
  logic [3:0]  step_index;
  logic        step_first_row;
  logic        step_last_row;
  logic [3:0]  step_pass;
  logic [2:0]  result_block;
  logic [5:0]  result_band;
  logic        result_half;

  search_control u_control (
    .clk               (clk),
    .rst               (rst),
    .pending_ready     (pending_ready),
    .pending_half      (pending_half),
    .pending_rows      (pending_rows),
    .pending_column    (pending_column),
    .pending_slot      (pending_slot),
    .pending_block     (pending_block),
    .pending_band      (pending_band),
    .pending_take      (pending_take),
    .search_active     (search_active),
    .search_pass       (search_pass),
    .search_rows       (search_rows),
    .read_even         (read_even),
    .read_address_even (read_address_even),
    .read_odd          (read_odd),
    .read_address_odd  (read_address_odd),
    .window_half       (window_half),
    .window_step       (window_step),
    .load_hold_even    (load_hold_even),
    .load_hold_odd     (load_hold_odd),
    .load_current_even (load_current_even),
    .load_current_odd  (load_current_odd),
    .load_current_row  (load_current_row),
    .step_valid        (step_valid),
    .step_index        (step_index),
    .step_first_row    (step_first_row),
    .step_last_row     (step_last_row),
    .step_pass         (step_pass),
    .result_block      (result_block),
    .result_band       (result_band),
    .result_half       (result_half)
  );

  // Even ring groups and the first half of each current row go to the even macro.
  logic [63:0] read_data_even;
  logic [63:0] read_data_odd;

  sram_1r1w #(.DEPTH(128)) u_store_even (
    .clk         (clk),
    .test_enable (scan_en),
    .read_en     (read_even),
    .read_addr   (read_address_even),
    .read_data   (read_data_even),
    .write_en    (write_even),
    .write_addr  (write_address),
    .write_data  (write_data),
    .write_mask  ({64{1'b1}})
  );

  sram_1r1w #(.DEPTH(128)) u_store_odd (
    .clk         (clk),
    .test_enable (scan_en),
    .read_en     (read_odd),
    .read_addr   (read_address_odd),
    .read_data   (read_data_odd),
    .write_en    (write_odd),
    .write_addr  (write_address),
    .write_data  (write_data),
    .write_mask  ({64{1'b1}})
  );

  // Check that no read meets a write
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_even && write_even && read_address_even == write_address));
      assert (!(read_odd && write_odd && read_address_odd == write_address));
    end
  end

  // Align the window
  logic [143:0] reference_row;
  logic [127:0] current_row;

  window_select u_window (
    .store_clk         (store_clk),
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .read_data_even    (read_data_even),
    .read_data_odd     (read_data_odd),
    .window_half       (window_half),
    .window_step       (window_step),
    .load_hold_even    (load_hold_even),
    .load_hold_odd     (load_hold_odd),
    .load_current_even (load_current_even),
    .load_current_odd  (load_current_odd),
    .load_current_row  (load_current_row),
    .reference_row     (reference_row),
    .current_row       (current_row)
  );

  // Compare and add
  logic        sum_valid;
  logic [10:0] sum_tag;
  logic [11:0] sum_first;
  logic [11:0] sum_second;
  logic [10:0] sum_third;
  logic [10:0] sum_fourth;

  search_lanes u_lanes (
    .clk           (clk),
    .rst           (rst),
    .reference_row (reference_row),
    .current_row   (current_row),
    .step_valid    (step_valid),
    .step_tag      ({step_pass, step_index, step_last_row, step_first_row, window_half}),
    .sum_valid     (sum_valid),
    .sum_tag       (sum_tag),
    .sum_first     (sum_first),
    .sum_second    (sum_second),
    .sum_third     (sum_third),
    .sum_fourth    (sum_fourth)
  );

  // Accumulate the offsets
  logic [3:0]  candidate_valid;
  logic [63:0] candidate_sad;
  logic [51:0] candidate_rank;
  logic [19:0] candidate_dx;
  logic [3:0]  candidate_dy;
  logic        candidate_first;
  logic        candidate_last;

  sad_accumulators u_accumulators (
    .clk             (clk),
    .rst             (rst),
    .sum_valid       (sum_valid),
    .sum_tag         (sum_tag),
    .sum_first       (sum_first),
    .sum_second      (sum_second),
    .sum_third       (sum_third),
    .sum_fourth      (sum_fourth),
    .candidate_valid (candidate_valid),
    .candidate_sad   (candidate_sad),
    .candidate_rank  (candidate_rank),
    .candidate_dx    (candidate_dx),
    .candidate_dy    (candidate_dy),
    .candidate_first (candidate_first),
    .candidate_last  (candidate_last)
  );

  // Pick the best vector
  best_vector u_best (
    .clk             (clk),
    .rst             (rst),
    .candidate_valid (candidate_valid),
    .candidate_sad   (candidate_sad),
    .candidate_rank  (candidate_rank),
    .candidate_dx    (candidate_dx),
    .candidate_dy    (candidate_dy),
    .candidate_first (candidate_first),
    .candidate_last  (candidate_last),
    .result_block    (result_block),
    .result_band     (result_band),
    .result_half     (result_half),
    .mo_valid        (mo_valid),
    .mo_data         (mo_data)
  );

endmodule
