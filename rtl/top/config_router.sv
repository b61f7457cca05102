// Register bus fan-out and return

module config_router
  import harderwijk_pkg::*;
#(
  localparam int TARGETS = 6
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             request_valid,
  input  logic                             request_write,
  input  logic [REG_ADDR_BITS-1:0]         request_address,
  input  logic [REG_DATA_BITS-1:0]         request_wdata,
  output logic                             response_valid,
  output logic [REG_DATA_BITS-1:0]         response_data,

  output logic [TARGETS-1:0]               cfg_valid,
  output logic [TARGETS-1:0]               cfg_write,
  output logic [TARGETS*CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [TARGETS*REG_DATA_BITS-1:0] cfg_wdata,
  input  logic [TARGETS-1:0]               cfg_rvalid,
  input  logic [TARGETS*REG_DATA_BITS-1:0] cfg_rdata
);

  // The request and the return each run on one chain of registers with a stage in every channel, and each
  // target takes its request from, and gives its answer to, the stage in the channel that its cfg_ pins face, so
  // that a hop spans one band. With one register per target at the halfway channel, hops of 190 to 400 um missed
  // setup by 24 to 28 ps at sign-off. The stages load every cycle, since an enable from the stage before would
  // cross the band again. Channels counted from the south: slice 0 faces the fourth, slice 1 the third, slice 2
  // and the assembler the second, slice 3 the first. The top's own registers sit in the south strip.
  localparam int CHANNELS = 4;
  localparam int CHANNEL [TARGETS] = '{0, 3, 2, 1, 0, 1};

  logic [3:0]         code;
  logic [TARGETS-1:0] select;
  logic               unmapped;
  logic               unmapped_answer;
  logic [CHANNELS*TARGETS-1:0]       hop_select;
  logic [CHANNELS-1:0]               hop_write;
  logic [CHANNELS*CFG_ADDR_BITS-1:0] hop_addr;
  logic [CHANNELS*REG_DATA_BITS-1:0] hop_wdata;
  logic [TARGETS-1:0] return_valid;
  logic [TARGETS*REG_DATA_BITS-1:0] return_data;
  logic [CHANNELS-1:0]               back_valid;
  logic [CHANNELS*REG_DATA_BITS-1:0] back_data;
  logic [CHANNELS-1:0]               back_valid_next;
  logic [CHANNELS*REG_DATA_BITS-1:0] back_data_next;

  // decode reg_addr[15:12]: 0 top, 1 to 4 slices, 8 assembler
  assign code = request_address[15:12];

  always_comb begin
    select = '0;
    if (code == 4'd0) begin
      select[0] = 1'b1;
    end else if (code >= 4'd1 && code <= 4'd4) begin
      select[code[2:0]] = 1'b1;
    end else if (code == 4'd8) begin
      select[TARGETS-1] = 1'b1;
    end
  end

  assign unmapped = select == '0;

  // request chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_select <= '0;
    end else begin
      hop_select[0 +: TARGETS] <= request_valid ? select : '0;
      for (int c = 1; c < CHANNELS; c++) begin
        hop_select[c*TARGETS +: TARGETS] <= hop_select[(c-1)*TARGETS +: TARGETS];
      end
    end
  end

  always_ff @(posedge clk) begin
    hop_write[0] <= request_write;
    hop_addr[0 +: CFG_ADDR_BITS] <= request_address[CFG_ADDR_BITS-1:0];
    hop_wdata[0 +: REG_DATA_BITS] <= request_wdata;
    for (int c = 1; c < CHANNELS; c++) begin
      hop_write[c] <= hop_write[c-1];
      hop_addr[c*CFG_ADDR_BITS +: CFG_ADDR_BITS] <= hop_addr[(c-1)*CFG_ADDR_BITS +: CFG_ADDR_BITS];
      hop_wdata[c*REG_DATA_BITS +: REG_DATA_BITS] <= hop_wdata[(c-1)*REG_DATA_BITS +: REG_DATA_BITS];
    end
  end

  // each target's own cfg_ register, loaded from its channel's stage; the top's from the request itself
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid[0] <= request_valid && select[0];
      for (int t = 1; t < TARGETS; t++) begin
        cfg_valid[t] <= hop_select[CHANNEL[t]*TARGETS + t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && select[0]) begin
      cfg_write[0] <= request_write;
      cfg_addr[0 +: CFG_ADDR_BITS] <= request_address[CFG_ADDR_BITS-1:0];
      cfg_wdata[0 +: REG_DATA_BITS] <= request_wdata;
    end
    for (int t = 1; t < TARGETS; t++) begin
      if (hop_select[CHANNEL[t]*TARGETS + t]) begin
        cfg_write[t] <= hop_write[CHANNEL[t]];
        cfg_addr[t*CFG_ADDR_BITS +: CFG_ADDR_BITS] <= hop_addr[CHANNEL[t]*CFG_ADDR_BITS +: CFG_ADDR_BITS];
        cfg_wdata[t*REG_DATA_BITS +: REG_DATA_BITS] <= hop_wdata[CHANNEL[t]*REG_DATA_BITS +: REG_DATA_BITS];
      end
    end
  end

  // answer an unmapped code with zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unmapped_answer <= 1'b0;
    end else begin
      unmapped_answer <= request_valid && unmapped;
    end
  end

  // each target's return register beside the target
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= cfg_rvalid;
    end
  end

  for (genvar t = 0; t < TARGETS; t++) begin : g_return
    always_ff @(posedge clk) begin
      if (cfg_rvalid[t]) begin
        return_data[t*REG_DATA_BITS +: REG_DATA_BITS] <= cfg_rdata[t*REG_DATA_BITS +: REG_DATA_BITS];
      end
    end
  end

  // return chain from the north channel down; only one request is open at a time, so answers never meet
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      back_valid_next[c] = c < CHANNELS - 1 ? back_valid[(c+1) % CHANNELS] : 1'b0;
      back_data_next[c*REG_DATA_BITS +: REG_DATA_BITS] =
        c < CHANNELS - 1 ? back_data[((c+1) % CHANNELS)*REG_DATA_BITS +: REG_DATA_BITS] : '0;
      for (int t = 1; t < TARGETS; t++) begin
        if (CHANNEL[t] == c && return_valid[t]) begin
          back_valid_next[c] = 1'b1;
          back_data_next[c*REG_DATA_BITS +: REG_DATA_BITS] = return_data[t*REG_DATA_BITS +: REG_DATA_BITS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid <= '0;
    end else begin
      back_valid <= back_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    back_data <= back_data_next;
  end

  // register the return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_data <= '0;
    end else begin
      response_valid <= return_valid[0] || back_valid[0] || unmapped_answer;
      if (return_valid[0]) begin
        response_data <= return_data[0 +: REG_DATA_BITS];
      end else if (back_valid[0]) begin
        response_data <= back_data[0 +: REG_DATA_BITS];
      end else begin
        response_data <= '0;
      end
    end
  end

endmodule
