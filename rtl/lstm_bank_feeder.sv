module lstm_bank_feeder
  import lstm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    gate_reset_n,
  input  logic                    scan_en,
  input  logic                    top,
  input  logic [INDEX_WIDTH-1:0]  hidden_last,

  input  logic                    issue_s1,
  input  logic                    input_s1,
  input  logic                    recur_s1,
  input  logic [INDEX_WIDTH-1:0]  index_s1,
  input  logic                    after_last_s1,
  input  logic [INDEX_WIDTH-1:0]  last_unit_s1,
  input  logic                    write_slot_s1,
  input  logic                    step_start_s1,
  input  logic                    active_s1,
  input  logic                    active_above_s1,
  input  logic                    first_s1,
  input  logic                    parity_s1,
  input  logic                    reader_read_s1,
  input  logic [INDEX_WIDTH-1:0]  reader_index_s1,
  input  logic                    reader_parity_s1,

  input  logic                    res_valid,
  input  logic [VECTOR_WIDTH-1:0] res_h,
  input  logic [CELL_WIDTH-1:0]   res_c,

  output logic                    chip_enable,
  output logic                    write_enable,
  output logic [INDEX_WIDTH-1:0]  address,
  output logic [ENTRY_WIDTH-1:0]  write_data,
  input  logic [ENTRY_WIDTH-1:0]  read_data,

  output logic [CELL_WIDTH-1:0]   cprev,
  output logic                    cprev_valid,
  output logic [VECTOR_WIDTH-1:0] hidden
);

  localparam int EVEN_LOW = CELL_WIDTH;
  localparam int ODD_LOW = CELL_WIDTH + VECTOR_WIDTH;

  // A result reaches the tile port 25 cycles after the c_prev read is
  // decided (22 after feed_last), and its capture gate opens one cycle ahead.
  localparam logic [4:0] RESULT_DELAY = 5'd24;

  logic                    chip_enable_q;
  logic                    write_enable_q;
  logic [INDEX_WIDTH-1:0]  address_q;
  logic                    write_entry_q;
  logic                    write_parity_q;

  logic                    cell_s2;
  logic                    hidden_s2;
  logic                    zero_s2;
  logic                    parity_s2;
  logic                    held_entry_s2;
  logic                    cell_s3;
  logic                    cell_enable_s3;
  logic                    hidden_enable_s3;
  logic                    zero_s3;
  logic                    parity_s3;
  logic                    held_entry_s3;
  logic                    cell_s4;
  logic                    held_enable_s4;
  logic                    held_entry_s4;
  logic                    cprev_valid_q;
  logic [CELL_WIDTH-1:0]   cell_q;
  logic [VECTOR_WIDTH-1:0] hidden_q;

  logic [1:0]              allocated_q;
  logic [1:0]              results_q;
  logic                    oldest_q;
  logic [INDEX_WIDTH-1:0]  write_unit_q;
  logic [4:0]              result_timer_q;
  logic                    result_enable_q;
  logic [VECTOR_WIDTH-1:0] held_q [2];
  logic [VECTOR_WIDTH-1:0] result_h_q [2];
  logic [CELL_WIDTH-1:0]   result_c_q [2];

  logic                    allocate;
  logic                    cell_read;
  logic                    above_read;
  logic                    own_read;
  logic                    reader_read;
  logic                    write;
  logic                    allocate_entry;
  logic                    result_entry;
  logic [VECTOR_WIDTH-1:0] write_h;
  logic [VECTOR_WIDTH-1:0] write_held;
  logic                    cell_clk;
  logic                    hidden_clk;
  logic                    held_clk;
  logic                    result_clk;

  // access in this cycle
  assign allocate = after_last_s1 & active_s1;
  assign cell_read = allocate & !first_s1;
  assign above_read = issue_s1 & input_s1 & active_above_s1;
  assign own_read = issue_s1 & recur_s1 & active_s1 & !first_s1;
  assign reader_read = reader_read_s1 & top;
  assign write = write_slot_s1 & results_q != 2'd0;
  assign allocate_entry = oldest_q ^ (allocated_q == 2'd1);
  assign result_entry = oldest_q ^ (results_q == 2'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chip_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
      cell_s2 <= 1'b0;
      cell_s3 <= 1'b0;
      cell_s4 <= 1'b0;
      cprev_valid_q <= 1'b0;
    end else begin
      chip_enable_q <= cell_read | above_read | own_read | reader_read | write;
      write_enable_q <= write;
      cell_s2 <= allocate;
      cell_s3 <= cell_s2;
      cell_s4 <= cell_s3;
      cprev_valid_q <= cell_s4;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      address_q <= write_unit_q;
    end else if (allocate) begin
      address_q <= last_unit_s1;
    end else if (reader_read) begin
      address_q <= reader_index_s1;
    end else begin
      address_q <= index_s1;
    end
    write_entry_q <= oldest_q;
    write_parity_q <= parity_s1;

    hidden_s2 <= allocate | above_read | own_read | reader_read;
    zero_s2 <= allocate & first_s1;
    parity_s2 <= reader_read ? reader_parity_s1 : !parity_s1;
    held_entry_s2 <= allocate_entry;
    zero_s3 <= zero_s2;
    parity_s3 <= parity_s2;
    held_entry_s3 <= held_entry_s2;
    held_entry_s4 <= held_entry_s3;
  end

  // gate enables, open during reset
  always_ff @(posedge clk) begin
    cell_enable_s3 <= !gate_reset_n | cell_s2;
    hidden_enable_s3 <= !gate_reset_n | hidden_s2;
    held_enable_s4 <= !gate_reset_n | cell_s3;
    result_enable_q <= !gate_reset_n | result_timer_q == 5'd1;
  end

  assign chip_enable = chip_enable_q;
  assign write_enable = write_enable_q;
  assign address = address_q;

  // read data
  // The first step of a layer has no c_prev and no h of the previous step,
  // so the captured values are forced to zero.
  lstm_clock_gate u_cell_gate (
    .clk        (clk),
    .enable     (cell_enable_s3),
    .test_enable(scan_en),
    .gated_clk  (cell_clk)
  );

  lstm_clock_gate u_hidden_gate (
    .clk        (clk),
    .enable     (hidden_enable_s3),
    .test_enable(scan_en),
    .gated_clk  (hidden_clk)
  );

  always_ff @(posedge cell_clk) begin
    cell_q <= zero_s3 ? '0 : read_data[CELL_WIDTH-1:0];
  end

  always_ff @(posedge hidden_clk) begin
    if (zero_s3) begin
      hidden_q <= '0;
    end else if (parity_s3) begin
      hidden_q <= read_data[ODD_LOW +: VECTOR_WIDTH];
    end else begin
      hidden_q <= read_data[EVEN_LOW +: VECTOR_WIDTH];
    end
  end

  assign cprev = cell_q;
  assign cprev_valid = cprev_valid_q;
  assign hidden = hidden_q;

  // pending results
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocated_q <= 2'd0;
      results_q <= 2'd0;
      oldest_q <= 1'b0;
      write_unit_q <= '0;
      result_timer_q <= '0;
    end else begin
      allocated_q <= allocated_q + 2'(allocate) - 2'(write);
      results_q <= results_q + 2'(res_valid) - 2'(write);
      oldest_q <= oldest_q ^ write;
      if (step_start_s1) begin
        write_unit_q <= '0;
      end else if (write) begin
        write_unit_q <= write_unit_q + 8'd1;
      end
      if (allocate) begin
        result_timer_q <= RESULT_DELAY;
      end else if (result_timer_q != 5'd0) begin
        result_timer_q <= result_timer_q - 5'd1;
      end
    end
  end

  lstm_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (held_enable_s4),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  lstm_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_enable_q),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge held_clk) begin
    held_q[held_entry_s4] <= hidden_q;
  end

  always_ff @(posedge result_clk) begin
    result_h_q[result_entry] <= res_h;
    result_c_q[result_entry] <= res_c;
  end

  // merge with the held h of the other parity
  assign write_h = result_h_q[write_entry_q];
  assign write_held = held_q[write_entry_q];
  assign write_data[CELL_WIDTH-1:0] = result_c_q[write_entry_q];
  assign write_data[EVEN_LOW +: VECTOR_WIDTH] = write_parity_q ? write_held : write_h;
  assign write_data[ODD_LOW +: VECTOR_WIDTH] = write_parity_q ? write_h : write_held;

  // Assertions are judged only from the cycle after reset has been seen for
  // four cycles in a row, since every register holds an arbitrary value
  // before it. The registers of the reset pipeline do too, and up to three of
  // them lie between the reset pin and this reset, so a shorter run can be
  // power-up noise. These registers feed only the assertions, so synthesis
  // removes them.
  logic [2:0] reset_run = '0;
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    reset_run <= {reset_run[1:0], !reset_n};
    reset_seen <= reset_seen | (&reset_run & !reset_n);
    checks_on <= reset_seen;
  end

  access_one_hot : assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    3'(cell_read) + 3'(above_read) + 3'(own_read) + 3'(reader_read) + 3'(write) <= 3'd1);

  pending_limit : assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !allocate || allocated_q != 2'd2);

  result_expected : assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !res_valid || results_q < allocated_q);

  result_captured : assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !res_valid || result_enable_q);

  step_written : assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !step_start_s1 || allocated_q == 2'd0);

  // the last unit of a step is written in the cycle after its result is
  // captured, which keeps the handoff within 22 edges
  last_unit_handoff : assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    results_q == 2'd0 || write_unit_q != hidden_last || write);

endmodule
