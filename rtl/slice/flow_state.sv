// Flow state memory

module flow_state
  import harderwijk_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // writes of every source, mirrored one cycle later
  input  logic                                 write_valid,
  input  logic [LOCAL_FLOW_BITS-1:0]           write_flow,
  input  logic [SEQ_BITS-1:0]                  write_next,
  input  logic                                 write_open,
  input  logic [GAP_BITS-1:0]                  write_gap,

  // head prefetch by the release engine
  input  logic                                 fetch_request,
  input  logic [LOCAL_FLOW_BITS-1:0]           fetch_flow,
  output logic                                 fetch_issued,
  output logic                                 fetch_done,
  output logic [SEQ_BITS-1:0]                  fetch_next,
  output logic                                 fetch_open,
  output logic [GAP_BITS-1:0]                  fetch_gap,

  // register reads
  input  logic                                 register_request,
  input  logic [LOCAL_FLOW_BITS-1:0]           register_flow,
  output logic                                 register_issued,
  output logic                                 register_done,
  output logic [SEQ_BITS-1:0]                  register_next,
  output logic                                 register_open
);

  // mirror register: every write reaches the memory one cycle later, ahead of any read
  logic                        mirror_valid;
  logic [LOCAL_FLOW_BITS-1:0]  mirror_flow;
  logic [SEQ_BITS-1:0]         mirror_next;
  logic                        mirror_open;
  logic [GAP_BITS-1:0]         mirror_gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mirror_valid <= 1'b0;
    end else begin
      mirror_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    mirror_flow <= write_flow;
    mirror_next <= write_next;
    mirror_open <= write_open;
    mirror_gap <= write_gap;
  end

  // port: mirror write, then head fetch, then register read
  logic                        memory_ce;
  logic                        memory_we;
  logic [LOCAL_FLOW_BITS-1:0]  memory_addr;
  logic [31:0]                 memory_wdata;
  logic [31:0]                 memory_rdata;

  assign fetch_issued = !mirror_valid && fetch_request;
  assign register_issued = !mirror_valid && !fetch_request && register_request;
  assign memory_ce = mirror_valid || fetch_request || register_request;
  assign memory_we = mirror_valid;
  assign memory_addr = mirror_valid ? mirror_flow : (fetch_request ? fetch_flow : register_flow);
  assign memory_wdata = {(31 - SEQ_BITS - GAP_BITS)'(0), mirror_gap, mirror_open, mirror_next};

  sram_256x32 u_memory (
    .clk   (clk),
    .ce    (memory_ce),
    .we    (memory_we),
    .addr  (memory_addr),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  // track the read in flight
  logic                        fetch_wait;
  logic                        register_wait;
  logic [LOCAL_FLOW_BITS-1:0]  read_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_wait <= 1'b0;
      register_wait <= 1'b0;
    end else begin
      fetch_wait <= fetch_issued;
      register_wait <= register_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_flow <= memory_addr;
  end

  // patch the read word with the writes that reached the memory after it
  logic [SEQ_BITS-1:0]         patched_next;
  logic                        patched_open;
  logic [GAP_BITS-1:0]         patched_gap;

  always_comb begin
    patched_next = memory_rdata[SEQ_BITS-1:0];
    patched_open = memory_rdata[SEQ_BITS];
    patched_gap = memory_rdata[SEQ_BITS+1 +: GAP_BITS];
    if (mirror_valid && mirror_flow == read_flow) begin
      patched_next = mirror_next;
      patched_open = mirror_open;
      patched_gap = mirror_gap;
    end
    if (write_valid && write_flow == read_flow) begin
      patched_next = write_next;
      patched_open = write_open;
      patched_gap = write_gap;
    end
  end

  assign fetch_done = fetch_wait;
  assign fetch_next = patched_next;
  assign fetch_open = patched_open;
  assign fetch_gap = patched_gap;
  assign register_done = register_wait;
  assign register_next = patched_next;
  assign register_open = patched_open;

endmodule
