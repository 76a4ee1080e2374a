// Read-disturb and retention refresh scanner.
module rds_scanner #(
  parameter int BANKS = 16,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int SLOT_BITS = 6 - BANK_BITS,
  localparam int SLOTS = 1 << SLOT_BITS,
  localparam int COUNT_WIDTH = 16 * SLOTS,
  localparam int STORES = (BANKS == 16) ? 4 : 8,
  localparam int STORE_BITS = $clog2(STORES),
  localparam int EPOCH_WIDTH = 8 * SLOTS * BANKS / STORES
) (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,

  input  logic        rd_event0_valid,
  output logic        rd_event0_ready,
  input  logic [23:0] rd_event0_data,
  input  logic        rd_event1_valid,
  output logic        rd_event1_ready,
  input  logic [23:0] rd_event1_data,
  input  logic        rd_event2_valid,
  output logic        rd_event2_ready,
  input  logic [23:0] rd_event2_data,
  input  logic        rd_event3_valid,
  output logic        rd_event3_ready,
  input  logic [23:0] rd_event3_data,
  input  logic        pe_event_valid,
  output logic        pe_event_ready,
  input  logic [23:0] pe_event_data,

  output logic        refresh_valid,
  input  logic        refresh_ready,
  output logic [31:0] refresh_data,

  input  logic        dma_req_valid,
  input  logic        dma_req_write,
  output logic        dma_req_ready,
  input  logic [12:0] dma_req_addr,
  input  logic [63:0] dma_req_wdata,
  output logic        dma_rsp_valid,
  input  logic        dma_rsp_ready,
  output logic [63:0] dma_rsp_rdata,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0] scan_in,    // joins the chains when they are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0] scan_out
);

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .rst_n       (ring_reset_n)
  );

  // CLOCK GATES
  logic intake_active;
  logic arbiter_active;
  logic queue_active;
  logic sweeper_active;
  logic epoch_active;
  logic dma_active;
  logic west_clk;
  logic queue_clk;
  logic sweeper_clk;
  logic epoch_clk;
  logic dma_clk;

  clock_gate u_west_gate (
    .clk         (core_clk),
    .enable      (intake_active | arbiter_active | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  clock_gate u_queue_gate (
    .clk         (core_clk),
    .enable      (queue_active | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  clock_gate u_sweeper_gate (
    .clk         (core_clk),
    .enable      (sweeper_active | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (sweeper_clk)
  );

  clock_gate u_epoch_gate (
    .clk         (core_clk),
    .enable      (epoch_active | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (epoch_clk)
  );

  clock_gate u_dma_gate (
    .clk         (core_clk),
    .enable      (dma_active | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (dma_clk)
  );

  // CONFIGURATION
  logic [80:0] ring_config;
  logic        ring_start;
  logic        ring_dirty;
  logic [42:0] ring_status;
  logic [63:0] threshold;
  logic [8:0]  floor;
  logic [7:0]  cfg_epoch;
  logic        cfg_epoch_load;
  logic        sweep_start;
  logic        configured;
  logic [7:0]  current_epoch;
  logic [7:0]  queue_entries;
  logic [7:0]  dropped;
  logic [7:0]  evicted;
  logic [7:0]  passes;
  logic        sweep_busy;
  logic        step_busy;

  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .ring_status    (ring_status),
    .ring_config    (ring_config),
    .ring_start     (ring_start),
    .ring_dirty     (ring_dirty)
  );

  config_sync u_config_sync (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_config    (ring_config),
    .ring_start     (ring_start),
    .ring_dirty     (ring_dirty),
    .ring_status    (ring_status),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .threshold      (threshold),
    .floor          (floor),
    .cfg_epoch      (cfg_epoch),
    .cfg_epoch_load (cfg_epoch_load),
    .sweep_start    (sweep_start),
    .configured     (configured),
    .current_epoch  (current_epoch),
    .queue_entries  (queue_entries),
    .dropped        (dropped),
    .evicted        (evicted),
    .passes         (passes),
    .sweep_busy     (sweep_busy),
    .step_busy      (step_busy)
  );

  // WEST PORTS
  logic [4:0]      head_pop;
  logic [4:0]      head_valid;
  logic [5*24-1:0] head_data;

  event_intake u_event_intake (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .port_valid ({pe_event_valid, rd_event3_valid, rd_event2_valid, rd_event1_valid, rd_event0_valid}),
    .port_data  ({pe_event_data, rd_event3_data, rd_event2_data, rd_event1_data, rd_event0_data}),
    .configured (configured),
    .head_pop   (head_pop),
    .port_ready ({pe_event_ready, rd_event3_ready, rd_event2_ready, rd_event1_ready, rd_event0_ready}),
    .head_valid (head_valid),
    .head_data  (head_data),
    .active     (intake_active)
  );

  // BANK ARBITER
  logic                       bulk_count_valid;
  logic [3:0]                 bulk_count_bank;
  logic [7:0]                 bulk_count_word;
  logic                       bulk_count_write;
  logic                       bulk_count_grant;
  logic                       sweep_count_valid;
  logic [BANK_BITS-1:0]       sweep_count_bank;
  logic [7:0]                 sweep_count_word;
  logic                       sweep_count_grant;
  logic [BANKS-1:0]           lane_stall;
  logic                       stamp_ready;
  logic                       stamp_valid;
  logic [13:0]                stamp_block;
  logic                       stamp_erase;
  logic [BANKS-1:0]           issue_valid;
  logic [BANKS-1:0]           issue_merge;
  logic [BANKS*3-1:0]         issue_kind;
  logic [BANKS*8-1:0]         issue_word;
  logic [BANKS*SLOT_BITS-1:0] issue_slot;
  logic [BANKS*9-1:0]         issue_weight;
  logic [BANKS-1:0]           issue_retry;

  logic bulk_pending;

  bank_arbiter #(
    .BANKS (BANKS)
  ) u_bank_arbiter (
    .clk          (west_clk),
    .rst_n        (core_reset_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .bulk_valid   (bulk_count_valid),
    .bulk_pending (bulk_pending),
    .bulk_bank    (bulk_count_bank),
    .bulk_word    (bulk_count_word),
    .bulk_write   (bulk_count_write),
    .sweep_valid  (sweep_count_valid),
    .sweep_bank   (sweep_count_bank),
    .sweep_word   (sweep_count_word),
    .lane_stall   (lane_stall),
    .stamp_ready  (stamp_ready),
    .head_pop     (head_pop),
    .bulk_grant   (bulk_count_grant),
    .sweep_grant  (sweep_count_grant),
    .stamp_valid  (stamp_valid),
    .stamp_block  (stamp_block),
    .stamp_erase  (stamp_erase),
    .issue_valid  (issue_valid),
    .issue_merge  (issue_merge),
    .issue_kind   (issue_kind),
    .issue_word   (issue_word),
    .issue_slot   (issue_slot),
    .issue_weight (issue_weight),
    .issue_retry  (issue_retry),
    .active       (arbiter_active)
  );

  // COUNT LANES
  logic [63:0]                  bulk_wdata;
  logic [BANKS-1:0]             cross_take;
  logic [BANKS-1:0]             cross_valid;
  logic [BANKS*14-1:0]          cross_block;
  logic [BANKS*9-1:0]           cross_score;
  logic [BANKS-1:0]             cross_retry;
  logic [BANKS-1:0]             lane_return_bulk;
  logic [BANKS-1:0]             lane_return_sweep;
  logic [BANKS*COUNT_WIDTH-1:0] lane_return_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_lane
    logic lane_active;
    logic lane_clk;

    clock_gate u_lane_gate (
      .clk         (core_clk),
      .enable      (lane_active | ~core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    count_lane #(
      .BANKS (BANKS),
      .BANK  (b)
    ) u_count_lane (
      .clk          (lane_clk),
      .rst_n        (core_reset_n),
      .issue_valid  (issue_valid[b]),
      .issue_merge  (issue_merge[b]),
      .issue_kind   (issue_kind[3*b +: 3]),
      .issue_word   (issue_word[8*b +: 8]),
      .issue_slot   (issue_slot[SLOT_BITS*b +: SLOT_BITS]),
      .issue_weight (issue_weight[9*b +: 9]),
      .issue_retry  (issue_retry[b]),
      .bulk_wdata   (bulk_wdata),
      .threshold    (threshold),
      .cross_take   (cross_take[b]),
      .lane_stall   (lane_stall[b]),
      .cross_valid  (cross_valid[b]),
      .cross_block  (cross_block[14*b +: 14]),
      .cross_score  (cross_score[9*b +: 9]),
      .cross_retry  (cross_retry[b]),
      .return_bulk  (lane_return_bulk[b]),
      .return_sweep (lane_return_sweep[b]),
      .return_data  (lane_return_data[COUNT_WIDTH*b +: COUNT_WIDTH]),
      .active       (lane_active)
    );
  end

  // Count return bus, each lane drives zeros unless it returns
  logic                   return_bulk_count;
  logic                   return_sweep_count;
  logic [COUNT_WIDTH-1:0] count_return_data;

  assign return_bulk_count = |lane_return_bulk;
  assign return_sweep_count = |lane_return_sweep;

  always_comb begin
    count_return_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      count_return_data = count_return_data | lane_return_data[COUNT_WIDTH*b +: COUNT_WIDTH];
    end
  end

  // EPOCH STORE
  logic                   bulk_epoch_valid;
  logic [STORE_BITS-1:0]  bulk_epoch_store;
  logic [7:0]             bulk_epoch_word;
  logic                   bulk_epoch_half;
  logic                   bulk_epoch_write;
  logic                   bulk_epoch_grant;
  logic                   sweep_epoch_valid;
  logic [STORE_BITS-1:0]  sweep_epoch_store;
  logic [7:0]             sweep_epoch_word;
  logic                   sweep_epoch_grant;
  logic                   return_bulk_epoch;
  logic                   return_sweep_epoch;
  logic [EPOCH_WIDTH-1:0] epoch_return_data;
  logic                   epoch_step;

  epoch_store #(
    .BANKS (BANKS)
  ) u_epoch_store (
    .clk            (epoch_clk),
    .rst_n          (core_reset_n),
    .stamp_valid    (stamp_valid),
    .stamp_pending  (head_valid[4]),
    .stamp_block    (stamp_block),
    .stamp_erase    (stamp_erase),
    .stamp_ready    (stamp_ready),
    .bulk_valid     (bulk_epoch_valid),
    .bulk_pending   (bulk_pending),
    .bulk_store     (bulk_epoch_store),
    .bulk_word      (bulk_epoch_word),
    .bulk_half      (bulk_epoch_half),
    .bulk_write     (bulk_epoch_write),
    .bulk_wdata     (bulk_wdata),
    .bulk_grant     (bulk_epoch_grant),
    .sweep_valid    (sweep_epoch_valid),
    .sweep_store    (sweep_epoch_store),
    .sweep_word     (sweep_epoch_word),
    .sweep_grant    (sweep_epoch_grant),
    .return_bulk    (return_bulk_epoch),
    .return_sweep   (return_sweep_epoch),
    .return_data    (epoch_return_data),
    .cfg_epoch      (cfg_epoch),
    .cfg_epoch_load (cfg_epoch_load),
    .configured     (configured),
    .current_epoch  (current_epoch),
    .epoch_step     (epoch_step),
    .step_busy      (step_busy),
    .active         (epoch_active)
  );

  // THRESHOLD QUEUE
  logic        candidate_valid;
  logic [13:0] candidate_block;
  logic [8:0]  candidate_score;
  logic        candidate_take;
  logic        queue_room;

  threshold_queue #(
    .BANKS (BANKS)
  ) u_threshold_queue (
    .clk             (queue_clk),
    .rst_n           (core_reset_n),
    .cross_valid     (cross_valid),
    .cross_block     (cross_block),
    .cross_score     (cross_score),
    .cross_retry     (cross_retry),
    .cross_take      (cross_take),
    .candidate_valid (candidate_valid),
    .candidate_block (candidate_block),
    .candidate_score (candidate_score),
    .candidate_take  (candidate_take),
    .queue_room      (queue_room),
    .refresh_valid   (refresh_valid),
    .refresh_ready   (refresh_ready),
    .refresh_data    (refresh_data),
    .queue_entries   (queue_entries),
    .dropped         (dropped),
    .evicted         (evicted),
    .active          (queue_active)
  );

  // PATROL SWEEPER
  patrol_sweeper #(
    .BANKS (BANKS)
  ) u_patrol_sweeper (
    .clk                (sweeper_clk),
    .rst_n              (core_reset_n),
    .sweep_start        (sweep_start),
    .epoch_step         (epoch_step),
    .current_epoch      (current_epoch),
    .floor              (floor),
    .count_valid        (sweep_count_valid),
    .count_bank         (sweep_count_bank),
    .count_word         (sweep_count_word),
    .count_grant        (sweep_count_grant),
    .epoch_valid        (sweep_epoch_valid),
    .epoch_store        (sweep_epoch_store),
    .epoch_word         (sweep_epoch_word),
    .epoch_grant        (sweep_epoch_grant),
    .return_sweep_count (return_sweep_count),
    .count_return_data  (count_return_data),
    .return_sweep_epoch (return_sweep_epoch),
    .epoch_return_data  (epoch_return_data),
    .candidate_valid    (candidate_valid),
    .candidate_block    (candidate_block),
    .candidate_score    (candidate_score),
    .candidate_take     (candidate_take),
    .queue_room         (queue_room),
    .busy               (sweep_busy),
    .passes             (passes),
    .active             (sweeper_active)
  );

  // BULK PORT
  dma_engine #(
    .BANKS (BANKS)
  ) u_dma_engine (
    .clk               (dma_clk),
    .free_clk          (core_clk),
    .rst_n             (core_reset_n),
    .dma_req_valid     (dma_req_valid),
    .dma_req_write     (dma_req_write),
    .dma_req_addr      (dma_req_addr),
    .dma_req_wdata     (dma_req_wdata),
    .dma_req_ready     (dma_req_ready),
    .dma_rsp_valid     (dma_rsp_valid),
    .dma_rsp_rdata     (dma_rsp_rdata),
    .dma_rsp_ready     (dma_rsp_ready),
    .count_valid       (bulk_count_valid),
    .count_bank        (bulk_count_bank),
    .count_word        (bulk_count_word),
    .count_write       (bulk_count_write),
    .count_grant       (bulk_count_grant),
    .epoch_valid       (bulk_epoch_valid),
    .epoch_store       (bulk_epoch_store),
    .epoch_word        (bulk_epoch_word),
    .epoch_half        (bulk_epoch_half),
    .epoch_write       (bulk_epoch_write),
    .epoch_grant       (bulk_epoch_grant),
    .bulk_wdata        (bulk_wdata),
    .request_pending   (bulk_pending),
    .return_bulk_count (return_bulk_count),
    .count_return_data (count_return_data),
    .return_bulk_epoch (return_bulk_epoch),
    .epoch_return_data (epoch_return_data),
    .active            (dma_active)
  );

  // SCAN
  assign scan_out = '0;

endmodule
