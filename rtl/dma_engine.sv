// Bulk port that reads and writes the count and epoch stores in request order.
module dma_engine #(
  parameter int BANKS = 16,
  localparam int BANK_BITS = $clog2(BANKS),
  localparam int SLOT_BITS = 6 - BANK_BITS,
  localparam int SLOTS = 1 << SLOT_BITS,
  localparam int COUNT_WIDTH = 16 * SLOTS,
  localparam int STORES = (BANKS == 16) ? 4 : 8,
  localparam int STORE_BITS = $clog2(STORES),
  localparam int EPOCH_WIDTH = 8 * SLOTS * BANKS / STORES
) (
  input  logic                   clk,
  input  logic                   free_clk,      // ungated core clock of the request skid buffer
  input  logic                   rst_n,
  input  logic                   dma_req_valid,
  input  logic                   dma_req_write,
  input  logic [12:0]            dma_req_addr,
  input  logic [63:0]            dma_req_wdata,
  output logic                   dma_req_ready,
  output logic                   dma_rsp_valid,
  output logic [63:0]            dma_rsp_rdata,
  input  logic                   dma_rsp_ready,
  output logic                   count_valid,
  output logic [3:0]             count_bank,    // with 8 banks, bit 0 selects the half word
  output logic [7:0]             count_word,
  output logic                   count_write,
  input  logic                   count_grant,
  output logic                   epoch_valid,
  output logic [STORE_BITS-1:0]  epoch_store,
  output logic [7:0]             epoch_word,
  output logic                   epoch_half,
  output logic                   epoch_write,
  input  logic                   epoch_grant,
  output logic [63:0]            bulk_wdata,
  output logic                   request_pending,   // head filled, for the clock-gate enables of the stores
  input  logic                   return_bulk_count,
  input  logic [COUNT_WIDTH-1:0] count_return_data,
  input  logic                   return_bulk_epoch,
  input  logic [EPOCH_WIDTH-1:0] epoch_return_data,
  output logic                   active
);

  localparam int COUNT_HALVES = COUNT_WIDTH / 64;
  localparam int EPOCH_HALVES = EPOCH_WIDTH / 64;
  localparam int RETURN_DELAY = 5;
  localparam int SPARE_ENTRIES = 7;               // behind the output register, 8 responses in all
  localparam logic [3:0] CREDITS = 4'd8;

  // REQUEST SKID BUFFER
  // It runs on the free clock, so that dma_req_valid reaches no clock gate's enable. Its pops come from the
  // gated side's grants, which stand only while the head is filled, and then the gate is open.
  // The store decode is made on the way in and kept with the entry as {write, counts, epochs, addr, wdata}.
  localparam int ENTRY_BITS = 3 + 12 + 64;

  logic                  request_filled [2];
  logic [ENTRY_BITS-1:0] request_entry [2];
  logic [ENTRY_BITS-1:0] request_in;
  logic                  request_push;
  logic                  request_pop;
  logic                  kept_filled;
  logic [1:0]            request_count_next;
  logic                  to_counts;
  logic                  to_epochs;

  // Both handshake outputs fall at the edge where the synchronised reset asserts.
  logic request_ready;
  logic response_valid;

  assign dma_req_ready = request_ready & rst_n;
  assign dma_rsp_valid = response_valid & rst_n;
  assign request_push = dma_req_valid & dma_req_ready;
  assign to_counts = ~dma_req_addr[12];
  assign to_epochs = dma_req_addr[12:11] == 2'b10;
  assign request_in = {dma_req_write, to_counts, to_epochs, dma_req_addr[11:0], dma_req_wdata};
  assign kept_filled = request_pop ? request_filled[1] : request_filled[0];
  assign request_count_next = 2'(kept_filled) + 2'(request_pop ? 1'b0 : request_filled[1]) + 2'(request_push);

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      request_filled[0] <= 1'b0;
      request_filled[1] <= 1'b0;
      request_ready <= 1'b0;
    end else begin
      request_filled[0] <= request_count_next != 2'd0;
      request_filled[1] <= request_count_next[1];
      request_ready <= ~request_count_next[1];
    end
  end

  always_ff @(posedge free_clk) begin
    if (request_pop && request_filled[1]) begin
      request_entry[0] <= request_entry[1];
    end else if (!kept_filled && request_push) begin
      request_entry[0] <= request_in;
    end
    if (request_push && kept_filled) begin
      request_entry[1] <= request_in;
    end
  end

  // ISSUE
  // A read goes out only with a credit for its response. Credits only come back while it waits, so a
  // request once shown stays up until its grant.
  logic        head_write;
  logic        head_counts;
  logic        head_epochs;
  logic [11:0] head_address;
  logic [63:0] head_wdata;
  logic        head_open;
  logic        unmapped_grant;
  logic        read_grant;
  logic        head_half;
  logic        credit_ok;
  logic [3:0]  reserved;                          // reads granted and not yet answered
  logic [3:0]  reserved_next;
  logic        response_taken;

  assign {head_write, head_counts, head_epochs, head_address, head_wdata} = request_entry[0];
  assign head_open = request_filled[0] & (head_write | credit_ok);

  assign request_pending = request_filled[0];
  assign count_valid = head_open & head_counts;
  assign count_bank = head_address[3:0];
  assign count_word = head_address[11:4];
  assign count_write = head_write;
  assign epoch_valid = head_open & head_epochs;
  assign epoch_store = head_address[EPOCH_HALVES - 1 +: STORE_BITS];
  assign epoch_word = head_address[10:3];
  assign epoch_write = head_write;

  if (EPOCH_HALVES == 2) begin : g_epoch_half
    assign epoch_half = head_address[0];
  end else begin : g_epoch_whole
    assign epoch_half = 1'b0;
  end

  // The half of a count word exists only with 8 banks, and of an epoch word only with 16.
  assign head_half = head_counts ? COUNT_HALVES == 2 && head_address[0] : epoch_half;
  assign unmapped_grant = head_open & ~head_counts & ~head_epochs;
  assign request_pop = count_grant | epoch_grant | unmapped_grant;
  assign read_grant = request_pop & ~head_write;
  assign response_taken = dma_rsp_valid & dma_rsp_ready;

  always_comb begin
    reserved_next = reserved;
    if (read_grant && !response_taken) begin
      reserved_next = reserved + 4'd1;
    end else if (!read_grant && response_taken) begin
      reserved_next = reserved - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      credit_ok <= 1'b1;
    end else begin
      reserved <= reserved_next;
      credit_ok <= reserved_next < CREDITS;
    end
  end

  // WRITE DATA BROADCAST
  always_ff @(posedge clk) begin
    if ((count_grant || epoch_grant) && head_write) begin
      bulk_wdata <= head_wdata;
    end
  end

  // RETURN TAGS
  // A read's data is on its return bus in the cycle after grant edge + 4, so a tag walks five stages.
  logic [RETURN_DELAY-1:0] tag_valid;
  logic [RETURN_DELAY-1:0] tag_half;
  logic [63:0]             count_part;
  logic [63:0]             epoch_part;
  logic [63:0]             response_in;
  logic                    response_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[RETURN_DELAY-2:0], read_grant};
    end
  end

  always_ff @(posedge clk) begin
    tag_half <= {tag_half[RETURN_DELAY-2:0], head_half};
  end

  if (COUNT_HALVES == 2) begin : g_count_select
    assign count_part = tag_half[RETURN_DELAY-1] ? count_return_data[127:64] : count_return_data[63:0];
  end else begin : g_count_direct
    assign count_part = count_return_data[63:0];
  end

  if (EPOCH_HALVES == 2) begin : g_epoch_select
    assign epoch_part = tag_half[RETURN_DELAY-1] ? epoch_return_data[127:64] : epoch_return_data[63:0];
  end else begin : g_epoch_direct
    assign epoch_part = epoch_return_data[63:0];
  end

  // An unmapped read has a tag but no return, so it answers 0 in its place.
  assign response_push = tag_valid[RETURN_DELAY-1];
  assign response_in = (return_bulk_count ? count_part : 64'd0) | (return_bulk_epoch ? epoch_part : 64'd0);

  // RESPONSE FIFO
  logic [SPARE_ENTRIES-1:0][63:0] spare_data;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  spare_count;
  logic        output_free;
  logic        output_from_spare;
  logic        push_to_spare;

  assign output_free = ~response_valid | dma_rsp_ready;
  assign output_from_spare = output_free & (spare_count != 3'd0);
  assign push_to_spare = response_push & ~(output_free & spare_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      spare_count <= '0;
    end else begin
      if (output_free) begin
        response_valid <= output_from_spare | response_push;
      end
      if (push_to_spare) begin
        write_pointer <= write_pointer == 3'(SPARE_ENTRIES - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (output_from_spare) begin
        read_pointer <= read_pointer == 3'(SPARE_ENTRIES - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      if (push_to_spare && !output_from_spare) begin
        spare_count <= spare_count + 3'd1;
      end else if (!push_to_spare && output_from_spare) begin
        spare_count <= spare_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_from_spare) begin
      dma_rsp_rdata <= spare_data[read_pointer];
    end else if (output_free && response_push) begin
      dma_rsp_rdata <= response_in;
    end
  end

  always_ff @(posedge clk) begin
    if (push_to_spare) begin
      spare_data[write_pointer] <= response_in;
    end
  end

  assign active = ~request_ready | request_filled[0] | (|tag_valid) | response_valid;

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(count_grant && !count_valid));
      assert (!(epoch_grant && !epoch_valid));
      assert (!((return_bulk_count || return_bulk_epoch) && !tag_valid[RETURN_DELAY-1]));
      assert (!(push_to_spare && !output_from_spare && spare_count == 3'(SPARE_ENTRIES)));
    end
  end

endmodule
