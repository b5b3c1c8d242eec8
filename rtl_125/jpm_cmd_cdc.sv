// ---------------------------------------------------------------------
// jpm_cmd_cdc.sv    ordered fabric-to-core command FIFO, credit return
// ---------------------------------------------------------------------

module jpm_cmd_cdc #(
  parameter int CREDIT_WIDTH = 7
) (
  // Fabric side
  input  logic                    fabric_clk,
  input  logic                    fabric_rst_n,
  input  logic                    record_alloc,
  input  logic [10:0]             record_index,
  input  logic                    record_close,
  input  logic                    record_void,
  output logic                    record_space,
  input  logic                    command_sweep,
  input  logic                    command_bist,
  input  logic [11:0]             command_time,
  input  logic [3:0]              command_step,
  output logic                    command_taken,
  output logic [CREDIT_WIDTH-1:0] released_count,

  // Core side
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  output logic                    alloc_valid,
  output logic [10:0]             alloc_index,
  output logic                    close_valid,
  output logic                    close_void,
  output logic                    sweep_start,
  output logic [11:0]             sweep_time,
  output logic [3:0]              sweep_step,
  output logic                    bist_start,
  input  logic [CREDIT_WIDTH-1:0] release_gray
);

  localparam int DEPTH      = 8;
  localparam int ADDR_WIDTH = 3;

  // ===================================================================
  // Item format
  // ===================================================================

  // One item per fabric cycle. A one-beat record is allocated and closed
  // by one item. A command takes a cycle with no record event, and first
  // beats wait while it is queued, so it is never held off for long.
  typedef struct packed {
    logic        alloc;
    logic        close;
    logic        void_record;
    logic        sweep;
    logic        bist;
    logic [15:0] payload;
  } item_t;

  // ===================================================================
  // Fabric side
  // ===================================================================

  item_t               memory [DEPTH];
  logic [ADDR_WIDTH:0] write_pointer;
  logic [ADDR_WIDTH:0] write_gray;
  logic [ADDR_WIDTH:0] read_pointer;
  logic [ADDR_WIDTH:0] read_gray;
  logic [ADDR_WIDTH:0] read_gray_sync;
  logic [ADDR_WIDTH:0] read_pointer_fabric;
  logic [ADDR_WIDTH:0] used;
  logic                record_event;
  logic                command_waiting;
  logic                push;
  item_t               push_item;

  for (genvar bit_index = 0; bit_index <= ADDR_WIDTH; bit_index++) begin : g_read_sync
    jpm_sync u_sync (
      .clk      (fabric_clk),
      .rst_n    (fabric_rst_n),
      .async_in (read_gray[bit_index]),
      .sync_out (read_gray_sync[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index <= ADDR_WIDTH; bit_index++) begin : g_read_binary
    assign read_pointer_fabric[bit_index] = ^read_gray_sync[ADDR_WIDTH:bit_index];
  end

  assign used = write_pointer - read_pointer_fabric;

  // A first beat needs room for its allocation and its close. A command
  // keeps one item free for the close of an open record, and waits for
  // the end of a flush, which the register file does not see.
  assign record_space    = (used <= (ADDR_WIDTH + 1)'(DEPTH - 2));
  assign record_event    = record_alloc | record_close;
  assign command_waiting = command_sweep | command_bist;
  assign command_taken   = command_waiting & ~record_event & record_space & fabric_rst_n;
  assign push            = record_event | command_taken;

  assign push_item.alloc       = record_alloc;
  assign push_item.close       = record_close;
  assign push_item.void_record = record_void;
  assign push_item.sweep       = command_taken & command_sweep;
  assign push_item.bist        = command_taken & command_bist;
  assign push_item.payload     = record_event ? {5'd0, record_index} : {command_time, command_step};

  always_ff @(posedge fabric_clk) begin
    if (push) begin
      memory[write_pointer[ADDR_WIDTH-1:0]] <= push_item;
    end
  end

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
    end
  end

  // ===================================================================
  // Core side
  // ===================================================================

  logic [ADDR_WIDTH:0] write_gray_sync;
  logic                pop;
  item_t               pop_item;

  for (genvar bit_index = 0; bit_index <= ADDR_WIDTH; bit_index++) begin : g_write_sync
    jpm_sync u_sync (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .async_in (write_gray[bit_index]),
      .sync_out (write_gray_sync[bit_index])
    );
  end

  // Every consumer takes an item in the cycle it arrives
  assign pop      = (read_gray != write_gray_sync);
  assign pop_item = memory[read_pointer[ADDR_WIDTH-1:0]];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alloc_valid <= 1'b0;
      alloc_index <= '0;
      close_valid <= 1'b0;
      close_void  <= 1'b0;
      sweep_start <= 1'b0;
      sweep_time  <= '0;
      sweep_step  <= '0;
      bist_start  <= 1'b0;
    end else begin
      alloc_valid <= pop & pop_item.alloc;
      close_valid <= pop & pop_item.close;
      sweep_start <= pop & pop_item.sweep;
      bist_start  <= pop & pop_item.bist;
      if (pop) begin
        alloc_index <= pop_item.payload[10:0];
        close_void  <= pop_item.void_record;
        sweep_time  <= pop_item.payload[15:4];
        sweep_step  <= pop_item.payload[3:0];
      end
    end
  end

  // ===================================================================
  // Credit return
  // ===================================================================

  logic [CREDIT_WIDTH-1:0] release_gray_sync;

  for (genvar bit_index = 0; bit_index < CREDIT_WIDTH; bit_index++) begin : g_release_sync
    jpm_sync u_sync (
      .clk      (fabric_clk),
      .rst_n    (fabric_rst_n),
      .async_in (release_gray[bit_index]),
      .sync_out (release_gray_sync[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < CREDIT_WIDTH; bit_index++) begin : g_release_binary
    assign released_count[bit_index] = ^release_gray_sync[CREDIT_WIDTH-1:bit_index];
  end

  // ===================================================================
  // Assertions
  // ===================================================================

  // A random start leaves the state undefined until the first reset,
  // so the checks wait for one. The flag follows the reset level, since
  // a gated clock can be closed while the reset is asserted.
  logic reset_seen = 1'b0;

  always_latch begin
    if (!fabric_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_no_overflow: assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n || !reset_seen) !push || (used < (ADDR_WIDTH + 1)'(DEPTH)));

endmodule
