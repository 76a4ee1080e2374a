// Configuration and status crossing between the ring_clk and core_clk domains.
module config_sync (
  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [80:0] ring_config,     // {epoch, floor, threshold 3..0}
  input  logic        ring_start,
  input  logic        ring_dirty,
  output logic [42:0] ring_status,     // {step busy, sweep busy, configured, passes, evicted, dropped, entries, epoch}

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [63:0] threshold,
  output logic [8:0]  floor,
  output logic [7:0]  cfg_epoch,
  output logic        cfg_epoch_load,
  output logic        sweep_start,
  output logic        configured,
  input  logic [7:0]  current_epoch,
  input  logic [7:0]  queue_entries,
  input  logic [7:0]  dropped,
  input  logic [7:0]  evicted,
  input  logic [7:0]  passes,
  input  logic        sweep_busy,
  input  logic        step_busy
);

  // CONSTANTS
  localparam logic [63:0] THRESHOLD_DEFAULT = 64'hC000_8000_4000_2000;
  localparam logic [8:0]  FLOOR_DEFAULT = 9'd256;

  // CROSSING SIGNALS
  logic        config_request;         // ring, toggles once per transfer
  logic        config_acknowledge;     // core, echo of the request
  logic [81:0] config_held;            // ring, {sweep start, epoch, floor, threshold 3..0}
  logic        config_held_initial;    // ring, held word is the first after a ring reset
  logic        status_request;         // ring, toggles once per snapshot asked for
  logic        status_acknowledge;     // core, echo of the status request
  logic [42:0] status_held;            // core, held status snapshot

  // RING: SYNCHRONISERS
  logic ring_acknowledge;
  logic ring_configured;
  logic ring_status_acknowledge;

  sync_2ff #(.WIDTH(1)) u_config_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (config_acknowledge),
    .data_out (ring_acknowledge)
  );

  sync_2ff #(.WIDTH(1)) u_configured_sync (
    .clk      (ring_clk),
    .data_in  (configured),
    .data_out (ring_configured)
  );

  sync_2ff #(.WIDTH(1)) u_status_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (status_acknowledge),
    .data_out (ring_status_acknowledge)
  );

  // RING: CONFIGURATION TRANSFER
  logic       ring_idle;
  logic       initial_pending;
  logic       dirty_pending;
  logic [1:0] start_count;            // sweep starts not yet sent
  logic       start_waiting;
  logic       send;

  assign ring_idle = ring_acknowledge == config_request;
  assign start_waiting = ring_start || start_count != 2'd0;
  assign send = ring_idle && (initial_pending || dirty_pending || ring_dirty || start_waiting || !ring_configured);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
      initial_pending <= 1'b1;
      dirty_pending <= 1'b0;
      start_count <= 2'd0;
    end else begin
      if (send) begin
        config_request <= !config_request;
      end
      initial_pending <= initial_pending && !send;
      dirty_pending <= (dirty_pending || ring_dirty) && !send;

      // Each transfer carries one start. The count stops at two, because the sweeper keeps only one start
      // while a pass runs.
      if (send && start_waiting) begin
        start_count <= start_count + 2'(ring_start) - 2'd1;
      end else if (ring_start && start_count != 2'd2) begin
        start_count <= start_count + 2'd1;
      end
    end
  end

  // The held word has no reset, so that a ring reset never changes it while the core may be capturing it.
  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && send) begin
      config_held <= {start_waiting, ring_config};
      config_held_initial <= initial_pending;
    end
  end

  // RING: STATUS COPY
  // The ring asks for every snapshot, and the first answer after a ring reset is dropped because the core
  // may have loaded it before the reset.
  logic status_asked;
  logic status_ready;

  assign status_ready = ring_status_acknowledge == status_request;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_request <= 1'b0;
      status_asked <= 1'b0;
      ring_status <= 43'd0;
    end else if (status_ready) begin
      status_request <= !status_request;
      status_asked <= 1'b1;
      if (status_asked) begin
        ring_status <= status_held;
      end
    end
  end

  // CORE: SYNCHRONISERS
  logic core_request;
  logic core_ring_running;
  logic core_status_request;

  sync_2ff #(.WIDTH(1)) u_config_request_sync (
    .clk      (core_clk),
    .data_in  (config_request),
    .data_out (core_request)
  );

  sync_2ff #(.WIDTH(1)) u_ring_reset_sync (
    .clk      (core_clk),
    .data_in  (ring_rst_n),
    .data_out (core_ring_running)
  );

  sync_2ff #(.WIDTH(1)) u_status_request_sync (
    .clk      (core_clk),
    .data_in  (status_request),
    .data_out (core_status_request)
  );

  // CORE: CONFIGURATION CAPTURE
  // The acknowledge answers a transfer at the edge where the core acts on it, so a transfer that reaches
  // the core in its reset or settling time waits there and is never lost. A core reset at the capture or
  // at the edge after it leaves the acknowledge unchanged, and the transfer is taken again. While the ring
  // is in reset the acknowledge follows the request and the transfer is dropped, including the false one
  // that clearing the ring's request makes. The request passes one stage more than the ring's reset, and
  // the core waits 31 cycles after its own reset, so that neither a transfer sent as the ring's reset
  // asserts nor the ring's state from before a simultaneous reset can reach the core.
  localparam logic [4:0] SETTLE_CYCLES = 5'd31;

  logic [4:0] settle_count;
  logic       settled;
  logic       waiting;                // the last cycle was in reset or settling
  logic       request_delayed;
  logic       capture;
  logic       taken;
  logic       taken_initial;
  logic       taken_start;
  logic       taken_held;             // the transfer waited through the reset

  assign settled = settle_count == SETTLE_CYCLES;
  assign capture = settled && core_ring_running && !taken && request_delayed != config_acknowledge;

  always_ff @(posedge core_clk) begin
    request_delayed <= core_request;
    if (!core_ring_running || (core_rst_n && taken)) begin
      config_acknowledge <= request_delayed;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      settle_count <= 5'd0;
      waiting <= 1'b1;
      threshold <= THRESHOLD_DEFAULT;
      floor <= FLOOR_DEFAULT;
      cfg_epoch <= 8'd0;
      taken <= 1'b0;
      taken_initial <= 1'b0;
      taken_start <= 1'b0;
      taken_held <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 5'd1;
      end
      waiting <= !settled;
      taken <= capture;
      if (capture) begin
        threshold <= config_held[63:0];
        floor <= config_held[72:64];
        cfg_epoch <= config_held[80:73];
        taken_initial <= config_held_initial;
        taken_start <= config_held[81];
        taken_held <= waiting;
      end
    end
  end

  // CORE: CONFIGURATION EVENTS
  // A transfer that waited through the reset may be older than the ring's registers, so the core counts as
  // configured only from the next one, which the ring sends because it sees the core unconfigured.
  assign cfg_epoch_load = taken && taken_initial;
  assign sweep_start = taken && taken_start;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      configured <= 1'b0;
    end else if (taken && !taken_held) begin
      configured <= 1'b1;
    end
  end

  // CORE: STATUS SNAPSHOT
  // The snapshot follows the ring's request in reset too, so that the ring reads the core's reset state.
  // The epoch reads 0 until the core is configured, because it keeps no reset value.
  always_ff @(posedge core_clk) begin
    status_acknowledge <= core_status_request;
    if (core_status_request != status_acknowledge) begin
      status_held <= {step_busy, sweep_busy, configured, passes, evicted, dropped, queue_entries,
                      current_epoch & {8{configured}}};
    end
  end

endmodule
