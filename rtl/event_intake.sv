// Two-entry skid buffers of the five west event ports. They run on the free core clock, so that no port's
// valid reaches a clock gate's enable: the west gate opens from the head entries alone (active).
module event_intake (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [4:0]      port_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5*24-1:0] port_data,   // bits 23:15 of the program port are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            configured,
  input  logic [4:0]      head_pop,
  output logic [4:0]      port_ready,
  output logic [4:0]      head_valid,
  output logic [5*24-1:0] head_data,
  output logic            active
);

  localparam int PORTS = 5;
  localparam int PE_PORT = 4;
  localparam int PE_BITS = 15;  // block and erase flag, the rest is ignored

  logic [PORTS-1:0] take;
  logic [PORTS-1:0] skid_valid;
  logic [PORTS-1:0] ready_q;

  // Ready drops at the edge where the synchronised reset asserts, one edge before its own reset.
  assign port_ready = ready_q & {PORTS{rst_n}};
  assign take = port_valid & port_ready;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    localparam int WIDTH = (p == PE_PORT) ? PE_BITS : 24;

    logic [WIDTH-1:0] head_entry;
    logic [WIDTH-1:0] skid_entry;
    logic             advance;
    logic             head_load;
    logic             head_next;
    logic             skid_next;

    // ENTRY STATE
    assign advance = head_pop[p] | ~head_valid[p];
    assign head_load = advance & (skid_valid[p] | take[p]);   // an idle port loads nothing
    assign head_next = skid_valid[p] | take[p] | (head_valid[p] & ~head_pop[p]);
    assign skid_next = ~head_pop[p] & (skid_valid[p] | (take[p] & head_valid[p]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[p] <= 1'b0;
        skid_valid[p] <= 1'b0;
        ready_q[p] <= 1'b0;
      end else begin
        head_valid[p] <= head_next;
        skid_valid[p] <= skid_next;
        ready_q[p] <= configured & ~skid_next;
      end
    end

    // ENTRY DATA
    always_ff @(posedge clk) begin
      if (take[p]) begin
        skid_entry <= port_data[24*p +: WIDTH];
      end
      if (head_load) begin
        head_entry <= skid_valid[p] ? skid_entry : port_data[24*p +: WIDTH];
      end
    end

    if (p == PE_PORT) begin : g_pe
      assign head_data[24*p +: 24] = {{(24 - PE_BITS){1'b0}}, head_entry};
    end else begin : g_read
      assign head_data[24*p +: 24] = head_entry;
    end
  end

  // The arbiter has work while a head entry is filled; taking an event and changing ready need only this
  // unit's own clock.
  assign active = |head_valid;

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((head_pop & ~head_valid) == '0);
      assert ((take & skid_valid) == '0);
    end
  end

endmodule
