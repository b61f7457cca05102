// Cell buffer

module cell_buffer
  import harderwijk_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // word stream from the write scheduler
  input  logic                 write_valid,
  input  logic [1:0]           write_word,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic [CELL_WORDS-1:0] write_load,

  // release reads
  input  logic                 read_valid,
  input  logic [SLOT_BITS-1:0] read_slot,

  // write starts, the cycle after bank 0 is written
  output logic                 write_start_valid,
  output logic [SLOT_BITS-1:0] write_start_slot,

  // read words
  output logic                 rel_word_valid,
  output logic [WORD_BITS-1:0] rel_data
);

  localparam int BANKS = CELL_WORDS;
  localparam int HALF_BITS = WORD_BITS / 2;

  // bank write data, loaded as its word passes
  logic [BANKS-1:0][WORD_BITS-1:0] bank_wdata;

  for (genvar k = 0; k < BANKS; k++) begin : g_wdata
    logic                 load_clk;
    logic [WORD_BITS-1:0] wdata_register;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_load[k]),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      wdata_register <= write_data;
    end

    assign bank_wdata[k] = wdata_register;
  end

  // Hold the start of a write while a read takes bank 0. The bank data registers keep each word
  // until the next wave overwrites it, three cycles later at the earliest, so a write may slip by
  // up to three cycles. Reads come at most once in four cycles, so it slips by one at most.
  logic                 write_pending;
  logic [SLOT_BITS-1:0] pending_slot;
  logic                 pending_start;

  assign pending_start = write_valid && write_word == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (pending_start) begin
      write_pending <= 1'b1;
    end else if (!read_valid) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_start) begin
      pending_slot <= write_slot;
    end
  end

  // bank access waves
  logic [BANKS-1:0]                stage_valid;
  logic [BANKS-1:0]                stage_write;
  logic [BANKS-1:0][SLOT_BITS-1:0] stage_slot;

  always_comb begin
    stage_valid[0] = read_valid || write_pending;
    stage_write[0] = !read_valid && write_pending;
    stage_slot[0] = read_valid ? read_slot : pending_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[BANKS-1:1] <= '0;
    end else begin
      stage_valid[BANKS-1:1] <= stage_valid[BANKS-2:0];
    end
  end

  always_ff @(posedge clk) begin
    stage_write[BANKS-1:1] <= stage_write[BANKS-2:0];
    stage_slot[BANKS-1:1] <= stage_slot[BANKS-2:0];
  end

  // report each write start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_start_valid <= 1'b0;
    end else begin
      write_start_valid <= stage_write[0];
    end
  end

  always_ff @(posedge clk) begin
    write_start_slot <= pending_slot;
  end

  // banks, two macros each
  logic [BANKS-1:0][WORD_BITS-1:0] bank_rdata;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    sram_256x128 u_low (
      .clk   (clk),
      .ce    (stage_valid[k]),
      .we    (stage_write[k]),
      .addr  (stage_slot[k]),
      .wdata (bank_wdata[k][HALF_BITS-1:0]),
      .rdata (bank_rdata[k][HALF_BITS-1:0])
    );

    sram_256x128 u_high (
      .clk   (clk),
      .ce    (stage_valid[k]),
      .we    (stage_write[k]),
      .addr  (stage_slot[k]),
      .wdata (bank_wdata[k][WORD_BITS-1:HALF_BITS]),
      .rdata (bank_rdata[k][WORD_BITS-1:HALF_BITS])
    );
  end

  // read return, one bank a cycle
  logic [BANKS-1:0]     bank_read;
  logic [WORD_BITS-1:0] read_merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= '0;
    end else begin
      bank_read <= stage_valid & ~stage_write;
    end
  end

  always_comb begin
    read_merge = '0;
    for (int k = 0; k < BANKS; k++) begin
      if (bank_read[k]) begin
        read_merge = read_merge | bank_rdata[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_word_valid <= 1'b0;
    end else begin
      rel_word_valid <= |bank_read;
    end
  end

  always_ff @(posedge clk) begin
    rel_data <= read_merge;
  end

`ifndef SYNTHESIS
  // Judge only once a reset has been seen, because the state is undefined before it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // check the read spacing that bounds the write slip
  logic [2:0] recent_reads;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_reads <= '0;
    end else begin
      recent_reads <= {recent_reads[1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && read_valid) begin
      assert (recent_reads == '0)
        else $error("read of slot %0d within 4 cycles of the previous read", read_slot);
    end
  end
`endif

endmodule
