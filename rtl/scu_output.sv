// ============================================================================
// scu_output.sv
// Record buffer and beat sequencer of the rasterizer link
// ============================================================================

module scu_output
  import scu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rec_valid,
  input  logic [511:0] rec_data,
  output logic         rast_valid,
  output logic [159:0] rast_data
);

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------
  // Each macro is single-port. A read has priority, and a record that arrives
  // while the port is busy waits in the staging register. Reads are at least
  // four cycles apart and the expander sends at most three records in a row,
  // so one staging register never overflows.
  logic         stage_full;
  logic [511:0] stage_data;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic         loading;
  logic [1:0]   beat;

  logic unread;
  logic read;
  logic write_stage;
  logic write_direct;
  logic write;

  assign unread       = write_pointer != read_pointer;
  assign read         = unread && (!loading || (beat == 2'd3));
  assign write_stage  = !read && stage_full;
  assign write_direct = !read && !stage_full && rec_valid;
  assign write        = write_stage || write_direct;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_full <= 1'b0;
    end else if (rec_valid && !write_direct) begin
      stage_full <= 1'b1;
    end else if (write_stage) begin
      stage_full <= 1'b0;
    end
  end

  // Every arriving record is copied, which keeps the arbitration logic off
  // the gate enable. A copy is only used when stage_full is set with it.
  logic stage_clk;

  scu_clock_gate stage_gate (
    .clk     (clk),
    .en      (rec_valid),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= rec_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record buffer
  // --------------------------------------------------------------------------
  logic         sram_ce;
  logic [5:0]   sram_addr;
  logic [511:0] sram_wdata;
  logic [255:0] low_rdata;
  logic [255:0] high_rdata;

  assign sram_ce    = read || write;
  assign sram_addr  = read ? read_pointer : write_pointer;
  assign sram_wdata = stage_full ? stage_data : rec_data;

  scu_sram_record low_half (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (write),
    .addr  (sram_addr),
    .wdata (sram_wdata[255:0]),
    .rdata (low_rdata)
  );

  scu_sram_record high_half (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (write),
    .addr  (sram_addr),
    .wdata (sram_wdata[511:256]),
    .rdata (high_rdata)
  );

  // --------------------------------------------------------------------------
  // Beat sequencer
  // --------------------------------------------------------------------------
  // The macros also read on a write, so their outputs are valid only in the
  // cycle after the read. That cycle sends beat 0 and keeps beats 1 to 3.
  logic [383:0] rest;
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      beat    <= 2'd0;
    end else if (read) begin
      loading <= 1'b1;
      beat    <= 2'd0;
    end else if (loading) begin
      loading <= beat != 2'd3;
      beat    <= beat + 2'd1;
    end
  end

  logic rest_load;
  logic rest_clk;

  assign rest_load = loading && (beat == 2'd0);

  scu_clock_gate rest_gate (
    .clk     (clk),
    .en      (rest_load),
    .test_en (scan_en),
    .gclk    (rest_clk)
  );

  always_ff @(posedge rest_clk) begin
    rest <= {high_rdata, low_rdata[255:128]};
  end

  assign beat_data = beat[1] ? (beat[0] ? rest[383:256] : rest[255:128])
                             : (beat[0] ? rest[127:0]   : low_rdata[127:0]);

  // --------------------------------------------------------------------------
  // Link registers
  // --------------------------------------------------------------------------
  logic [129:0] link_data;
  logic         link_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rast_valid <= 1'b0;
    end else begin
      rast_valid <= loading;
    end
  end

  scu_clock_gate link_gate (
    .clk     (clk),
    .en      (loading),
    .test_en (scan_en),
    .gclk    (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_data <= {beat, beat_data};
  end

  assign rast_data = {30'd0, link_data};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rec_valid && stage_full && !write_stage));
      assert (6'(write_pointer - read_pointer) <= 6'(RAST_CREDITS));
    end
  end

endmodule
