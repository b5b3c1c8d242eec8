// ---------------------------------------------------------------------
// jpm_bank.sv    bank partition, 512 particles and their predictor
// ---------------------------------------------------------------------

module jpm_bank (
  input  logic         clk,
  input  logic         rst_n,

  // lane
  output logic [167:0] fa_data,
  output logic         fa_valid,
  input  logic         fa_ready,

  // write port
  input  logic [255:0] wb_data,
  input  logic [8:0]   wb_addr,
  input  logic         wb_valid,
  output logic         wb_done,

  // scoreboard check
  output logic         sb_req,
  output logic [8:0]   sb_addr,
  input  logic         sb_hold,

  // sweep control
  input  logic [11:0]  ctl_time,
  input  logic [3:0]   ctl_step,
  input  logic         ctl_start,
  output logic         ctl_busy,
  output logic         ctl_overdue,
  output logic         ctl_due,

  // memory BIST
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  // Scan chains are inserted and stitched by the flow
  assign scan_out = 2'b00;

  logic [11:0]  block_time;
  logic [3:0]   block_step;
  logic         path_busy;
  logic         out_free;
  logic         read_pending;
  logic         sweeping;
  logic         bist_active;
  logic         bist_read_pending;
  logic         predictor_busy;
  logic         lane_busy;
  logic         lane_full;
  logic         particle_valid;
  logic [167:0] particle;
  logic         particle_due;
  logic         particle_overdue;

  logic         sram_clk;
  logic         sram_men;
  logic         sram_wen;
  logic         sram_ren;
  logic [8:0]   sram_addr;
  logic [255:0] sram_din;
  logic         read_clk;
  logic [255:0] read_data;

  logic         bist_clk;
  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic         bist_data;

  assign path_busy = predictor_busy | lane_busy;

  // ===================================================================
  // Reset
  // ===================================================================

  logic local_rst_n;

  jpm_reset_release u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .local_rst_n (local_rst_n)
  );

  // ===================================================================
  // Control
  // ===================================================================

  jpm_bank_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .ctl_start    (ctl_start),
    .ctl_time     (ctl_time),
    .ctl_step     (ctl_step),
    .ctl_busy     (ctl_busy),
    .block_time   (block_time),
    .block_step   (block_step),
    .path_busy    (path_busy),
    .sb_req       (sb_req),
    .sb_addr      (sb_addr),
    .sb_hold      (sb_hold),
    .wb_valid     (wb_valid),
    .wb_addr      (wb_addr),
    .wb_data      (wb_data),
    .wb_done      (wb_done),
    .out_free     (out_free),
    .read_pending (read_pending),
    .sweeping     (sweeping),
    .bist_active  (bist_active),
    .sram_clk     (sram_clk),
    .sram_men     (sram_men),
    .sram_wen     (sram_wen),
    .sram_ren     (sram_ren),
    .sram_addr    (sram_addr),
    .sram_din     (sram_din)
  );

  // ===================================================================
  // SRAMs
  // ===================================================================

  // The output registers load at the edge after a functional or BIST
  // read, on a branch of their own.
  jpm_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending | bist_read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  jpm_sram_1p u_sram0 (
    .clk       (sram_clk),
    .men       (sram_men),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (sram_din[63:0]),
    .bist_clk  (bist_clk),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}}),
    .read_clk  (read_clk),
    .read_data (read_data[63:0])
  );

  jpm_sram_1p u_sram1 (
    .clk       (sram_clk),
    .men       (sram_men),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (sram_din[127:64]),
    .bist_clk  (bist_clk),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}}),
    .read_clk  (read_clk),
    .read_data (read_data[127:64])
  );

  jpm_sram_1p u_sram2 (
    .clk       (sram_clk),
    .men       (sram_men),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (sram_din[191:128]),
    .bist_clk  (bist_clk),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}}),
    .read_clk  (read_clk),
    .read_data (read_data[191:128])
  );

  jpm_sram_1p u_sram3 (
    .clk       (sram_clk),
    .men       (sram_men),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (sram_din[255:192]),
    .bist_clk  (bist_clk),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}}),
    .read_clk  (read_clk),
    .read_data (read_data[255:192])
  );

  // ===================================================================
  // Predictor and lane
  // ===================================================================

  jpm_predictor u_predictor (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .scan_en          (scan_en),
    .sweep_active     (sweeping),
    .block_time       (block_time),
    .block_step       (block_step),
    .read_pending     (read_pending),
    .record_data      (read_data),
    .out_free         (out_free),
    .lane_full        (lane_full),
    .particle_valid   (particle_valid),
    .particle         (particle),
    .particle_due     (particle_due),
    .particle_overdue (particle_overdue),
    .busy             (predictor_busy)
  );

  jpm_lane_out u_lane (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .scan_en     (scan_en),
    .in_valid    (particle_valid),
    .in_data     (particle),
    .in_due      (particle_due),
    .in_overdue  (particle_overdue),
    .full        (lane_full),
    .busy        (lane_busy),
    .fa_valid    (fa_valid),
    .fa_data     (fa_data),
    .fa_ready    (fa_ready),
    .ctl_due     (ctl_due),
    .ctl_overdue (ctl_overdue)
  );

  // ===================================================================
  // Memory BIST
  // ===================================================================

  jpm_bank_bist u_bist (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_active  (bist_active),
    .read_pending (bist_read_pending),
    .read_data    (read_data),
    .macro_clk    (bist_clk),
    .macro_en     (bist_en),
    .macro_men    (bist_men),
    .macro_wen    (bist_wen),
    .macro_ren    (bist_ren),
    .macro_addr   (bist_addr),
    .macro_data   (bist_data)
  );

endmodule
