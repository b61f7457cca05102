// Frame-phase tables of the four streams

module frame_phase_table
  import harderwijk_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [STREAMS-1:0]                 phase_read,
  input  logic [STREAMS-1:0]                 phase_write,
  input  logic [STREAMS-1:0]                 phase_busy,
  input  logic [STREAMS*LOCAL_FLOW_BITS-1:0] phase_address,
  input  logic [STREAMS*23-1:0]              phase_write_data,
  output logic [STREAMS*23-1:0]              phase_read_data,

  input  logic                               access_valid,
  input  logic                               access_write,
  input  logic [1:0]                         access_stream,
  input  logic [LOCAL_FLOW_BITS-1:0]         access_flow,
  input  logic [22:0]                        access_wdata,
  output logic                               access_done,
  output logic [31:0]                        access_rdata
);

  localparam int FRAME_BYTES = 15296;

  logic                       pending;
  logic                       pending_write;
  logic [1:0]                 pending_stream;
  logic [LOCAL_FLOW_BITS-1:0] pending_flow;
  logic [22:0]                pending_wdata;
  logic                       go;
  logic                       read_back;
  logic [1:0]                 read_back_stream;
  logic [13:0]                written_offset;
  logic [31:0]                rdata [STREAMS];
  logic                       clearing;
  logic [LOCAL_FLOW_BITS-1:0] clear_address;

  // Clear every entry after reset. The slices release nothing for much longer than these
  // 256 cycles, because they clear their own bitmaps first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing <= clear_address != '1;
      clear_address <= clear_address + 1'b1;
    end
  end

  // hold one register access until its stream's port is free
  assign go = pending && !clearing && !phase_busy[pending_stream];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (access_valid) begin
      pending <= 1'b1;
    end else if (go) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      pending_write <= access_write;
      pending_stream <= access_stream;
      pending_flow <= access_flow;
      pending_wdata <= access_wdata;
    end
  end

  // reduce a written offset beyond the frame by one frame
  assign written_offset = pending_wdata[13:0] >= 14'(FRAME_BYTES) ? pending_wdata[13:0] - 14'(FRAME_BYTES) : pending_wdata[13:0];

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic                       access_here;
    logic                       ce;
    logic                       we;
    logic [LOCAL_FLOW_BITS-1:0] address;
    logic [31:0]                wdata;

    assign access_here = go && pending_stream == 2'(s);
    always_comb begin
      ce = phase_read[s] || phase_write[s] || access_here;
      we = phase_write[s] || (access_here && pending_write);
      address = phase_busy[s] ? phase_address[s*LOCAL_FLOW_BITS +: LOCAL_FLOW_BITS] : pending_flow;
      wdata = phase_busy[s] ? {9'b0, phase_write_data[s*23 +: 23]} : {9'b0, pending_wdata[22:14], written_offset};
      if (clearing) begin
        ce = 1'b1;
        we = 1'b1;
        address = clear_address;
        wdata = '0;
      end
    end

    sram_256x32 u_table (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (address),
      .wdata (wdata),
      .rdata (rdata[s])
    );

    assign phase_read_data[s*23 +: 23] = rdata[s][22:0];
  end

  // answer a write at once and a read in the cycle after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_back <= 1'b0;
      access_done <= 1'b0;
    end else begin
      read_back <= go && !pending_write;
      access_done <= (go && pending_write) || read_back;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      read_back_stream <= pending_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (read_back) begin
      access_rdata <= rdata[read_back_stream];
    end else begin
      access_rdata <= '0;
    end
  end

endmodule
