// Fill and loss counter updates of one stream

module counter_pipeline
  import harderwijk_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       fill_valid,
  input  logic [LOCAL_FLOW_BITS-1:0] fill_flow,
  input  logic                       loss_valid,
  input  logic [LOCAL_FLOW_BITS-1:0] loss_flow,

  input  logic                       command_valid,
  input  logic [LOCAL_FLOW_BITS-1:0] command_flow,
  input  logic                       command_clear_fills,
  input  logic                       command_clear_losses,
  output logic                       command_done,
  output logic [63:0]                command_value,

  input  logic                       overflow_clear,
  output logic [31:0]                overflow_count
);

  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  typedef enum logic [1:0] {
    OPERATION_FILL,
    OPERATION_LOSS,
    OPERATION_COMMAND
  } operation_t;

  // waiting events
  logic                       fill_pending;
  logic [LOCAL_FLOW_BITS-1:0] fill_pending_flow;
  logic                       command_pending;
  logic [LOCAL_FLOW_BITS-1:0] command_pending_flow;
  logic                       command_pending_fills;
  logic                       command_pending_losses;
  logic [LOCAL_FLOW_BITS-1:0] loss_queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0]      loss_head;
  logic [QUEUE_BITS-1:0]      loss_tail;
  logic [QUEUE_BITS:0]        loss_count;
  logic                       loss_full;
  logic                       loss_push;
  logic                       loss_pop;

  // clear after reset
  logic                       clearing;
  logic [LOCAL_FLOW_BITS-1:0] clear_address;

  // issue
  logic                       issue_slot;
  logic                       issue;
  operation_t                 issue_operation;
  logic [LOCAL_FLOW_BITS-1:0] issue_flow;

  // read and update stages
  logic                       read_valid;
  operation_t                 read_operation;
  logic [LOCAL_FLOW_BITS-1:0] read_flow;
  logic                       read_forward;
  logic                       read_clear_fills;
  logic                       read_clear_losses;
  logic                       update_valid;
  operation_t                 update_operation;
  logic [LOCAL_FLOW_BITS-1:0] update_flow;
  logic                       update_count_fill;
  logic                       update_count_loss;
  logic                       update_clear_fills;
  logic                       update_clear_losses;
  logic [63:0]                update_base;
  logic [63:0]                rdata;
  logic                       write_valid;
  logic [LOCAL_FLOW_BITS-1:0] write_flow;
  logic [63:0]                write_value;

  // hold a fill until the next issue slot; fills come at most every fourth cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending <= 1'b0;
    end else if (fill_valid) begin
      fill_pending <= 1'b1;
    end else if (issue && issue_operation == OPERATION_FILL) begin
      fill_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_pending_flow <= fill_flow;
    end
  end

  // hold a register command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
    end else if (command_valid) begin
      command_pending <= 1'b1;
    end else if (issue && issue_operation == OPERATION_COMMAND) begin
      command_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      command_pending_flow <= command_flow;
      command_pending_fills <= command_clear_fills;
      command_pending_losses <= command_clear_losses;
    end
  end

  // queue loss events behind fills and commands
  assign loss_full = loss_count == (QUEUE_BITS + 1)'(QUEUE_DEPTH);
  assign loss_push = loss_valid && !loss_full;
  assign loss_pop = issue && issue_operation == OPERATION_LOSS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_head <= '0;
      loss_tail <= '0;
      loss_count <= '0;
    end else begin
      if (loss_push) begin
        loss_tail <= loss_tail + 1'b1;
      end
      if (loss_pop) begin
        loss_head <= loss_head + 1'b1;
      end
      loss_count <= loss_count + (QUEUE_BITS + 1)'(loss_push) - (QUEUE_BITS + 1)'(loss_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (loss_push) begin
      loss_queue[loss_tail] <= loss_flow;
    end
  end

  // count events that find the queue full; a clear wins over an overflow in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n || overflow_clear) begin
      overflow_count <= '0;
    end else if (loss_valid && loss_full) begin
      overflow_count <= overflow_count + 1'b1;
    end
  end

  // zero every counter after reset, while the slices clear their bitmaps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clearing <= clear_address != '1;
      clear_address <= clear_address + 1'b1;
    end
  end

  // Issue on every other cycle: reads fall on even cycles and write-backs on odd ones,
  // so the single port never sees both in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot <= 1'b0;
    end else begin
      issue_slot <= !issue_slot;
    end
  end

  // pick fill, then command, then loss
  always_comb begin
    issue = 1'b0;
    issue_operation = OPERATION_LOSS;
    issue_flow = loss_queue[loss_head];
    if (!issue_slot && !clearing) begin
      if (fill_pending) begin
        issue = 1'b1;
        issue_operation = OPERATION_FILL;
        issue_flow = fill_pending_flow;
      end else if (command_pending) begin
        issue = 1'b1;
        issue_operation = OPERATION_COMMAND;
        issue_flow = command_pending_flow;
      end else if (loss_count != '0) begin
        issue = 1'b1;
      end
    end
  end

  sram_256x64 u_counters (
    .clk   (clk),
    .ce    (issue || write_valid || clearing),
    .we    (write_valid || clearing),
    .addr  (clearing ? clear_address : (write_valid ? write_flow : issue_flow)),
    .wdata (clearing ? 64'h0 : write_value),
    .rdata (rdata)
  );

  // Capture the read. The update in flight two cycles ahead has not been written yet, so take its result
  // instead when it is for the same flow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_operation <= issue_operation;
    read_flow <= issue_flow;
    read_forward <= update_valid && update_flow == issue_flow;
    read_clear_fills <= command_pending_fills;
    read_clear_losses <= command_pending_losses;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
  end

  // decode the operation into one flag per half, so that the sums meet only a two-way choice
  always_ff @(posedge clk) begin
    update_base <= read_forward ? write_value : rdata;
    update_operation <= read_operation;
    update_flow <= read_flow;
    update_count_fill <= read_operation == OPERATION_FILL;
    update_count_loss <= read_operation == OPERATION_LOSS;
    update_clear_fills <= read_operation == OPERATION_COMMAND && read_clear_fills;
    update_clear_losses <= read_operation == OPERATION_COMMAND && read_clear_losses;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= update_valid;
    end
  end

  // Update every cycle. The result is used only in the cycle after update_valid, by the write-back and
  // by the forwarding to the next read.
  always_ff @(posedge clk) begin
    write_flow <= update_flow;
    if (update_count_fill) begin
      write_value[31:0] <= update_base[31:0] + 1'b1;
    end else begin
      write_value[31:0] <= update_clear_fills ? '0 : update_base[31:0];
    end
    if (update_count_loss) begin
      write_value[63:32] <= update_base[63:32] + 1'b1;
    end else begin
      write_value[63:32] <= update_clear_losses ? '0 : update_base[63:32];
    end
  end

  // answer a command with the value before its update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_done <= 1'b0;
    end else begin
      command_done <= update_valid && update_operation == OPERATION_COMMAND;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      command_value <= update_base;
    end
  end

endmodule
