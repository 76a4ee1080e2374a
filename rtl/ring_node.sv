// Register ring node holding the configuration registers in the ring_clk domain.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic [42:0] ring_status,   // {step busy, sweep busy, configured, passes, evicted, dropped, entries, epoch}
  output logic [80:0] ring_config,   // {epoch, floor, threshold 3..0}
  output logic        ring_start,    // CONTROL bit 0 written
  output logic        ring_dirty
);

  // CONSTANTS
  localparam logic [5:0]  NODE_ADDRESS = 6'h05;
  localparam logic [7:0]  IDENTIFIER = 8'hD5;
  localparam logic [63:0] THRESHOLD_DEFAULT = 64'hC000_8000_4000_2000;
  localparam logic [8:0]  FLOOR_DEFAULT = 9'd256;
  localparam logic [7:0]  EPOCH_LIMIT = 8'd253;

  // REGISTERS
  logic [63:0] threshold;
  logic [8:0]  floor;
  logic [7:0]  epoch;
  logic [7:0]  staging;             // low byte of a 16-bit register until its HI write

  // PACKET STATE
  logic       expect_address;       // next byte is byte 1
  logic       expect_data;          // next byte is byte 2
  logic       packet_hit;           // addressed here with done clear
  logic       packet_write;
  logic [7:0] register_address;

  logic       header;
  logic       header_hit;
  logic       data_byte;
  logic       write_access;
  logic       read_access;
  logic [7:0] read_value;
  logic [7:0] forward_data;

  assign header = ring_in_frame;
  assign header_hit = header && ring_in_data[5:0] == NODE_ADDRESS && !ring_in_data[6];
  assign data_byte = !ring_in_frame && expect_data;
  assign write_access = data_byte && packet_hit && packet_write;
  assign read_access = data_byte && packet_hit && !packet_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_address <= 1'b0;
      expect_data <= 1'b0;
      packet_hit <= 1'b0;
      packet_write <= 1'b0;
      register_address <= 8'h00;
    end else begin
      expect_address <= header;
      expect_data <= !ring_in_frame && expect_address;
      if (header) begin
        packet_hit <= header_hit;
        packet_write <= ring_in_data[7];
      end
      if (!ring_in_frame && expect_address) begin
        register_address <= ring_in_data;
      end
    end
  end

  // READ MUX
  // Byte k of the image is the register at address k, so ID sits at the low end.
  localparam int IMAGE_BYTES = 22;
  logic [8*IMAGE_BYTES-1:0] register_image;

  assign register_image = {
    ring_status[39:32],           // 0x15 SWEEP_PASSES
    ring_status[31:24],           // 0x14 EVICTED
    ring_status[23:16],           // 0x13 DROPPED
    ring_status[15:8],            // 0x12 QUEUE_ENTRIES
    ring_status[7:0],             // 0x11 CURRENT_EPOCH
    {5'd0, ring_status[42:40]},   // 0x10 STATUS
    threshold,                    // 0x08 to 0x0F
    24'd0,                        // 0x05 to 0x07
    {7'd0, floor[8]},             // 0x04 FLOOR_HI
    floor[7:0],                   // 0x03 FLOOR_LO
    epoch,                        // 0x02 EPOCH
    8'h00,                        // 0x01 CONTROL
    IDENTIFIER                    // 0x00 ID
  };
  assign read_value = register_address < 8'(IMAGE_BYTES) ? register_image[8*register_address[4:0] +: 8] : 8'h00;

  // FORWARDING
  assign forward_data = read_access ? read_value : {ring_in_data[7], ring_in_data[6] | header_hit, ring_in_data[5:0]};

  // The ring outputs fall at the edge where the synchronised reset asserts.
  logic [7:0] out_data;
  logic       out_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= 8'h00;
      out_frame <= 1'b0;
    end else begin
      out_data <= forward_data;
      out_frame <= ring_in_frame;
    end
  end

  assign ring_out_data = out_data & {8{rst_n}};
  assign ring_out_frame = out_frame & rst_n;

  // REGISTER WRITES
  // A LO write only fills the staging byte, which is shared by every 16-bit register, and the HI write
  // loads both bytes at once so that the core never sees half of a new value.
  logic write_control;
  logic write_epoch;
  logic write_low;
  logic write_floor_high;
  logic write_threshold_high;
  logic [1:0] threshold_index;

  assign write_control = write_access && register_address == 8'h01 && ring_in_data[0];
  assign write_epoch = write_access && register_address == 8'h02 && ring_in_data <= EPOCH_LIMIT;
  assign write_low = write_access && (register_address == 8'h03 || (register_address[7:3] == 5'b00001 && !register_address[0]));
  assign write_floor_high = write_access && register_address == 8'h04;
  assign write_threshold_high = write_access && register_address[7:3] == 5'b00001 && register_address[0];
  assign threshold_index = register_address[2:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_DEFAULT;
      floor <= FLOOR_DEFAULT;
      epoch <= 8'd0;
      staging <= 8'h00;
      ring_start <= 1'b0;
      ring_dirty <= 1'b0;
    end else begin
      if (write_epoch) begin
        epoch <= ring_in_data;
      end
      if (write_low) begin
        staging <= ring_in_data;
      end
      if (write_floor_high) begin
        floor <= {ring_in_data[0], staging};
      end
      // Select the threshold by comparison, because Yosys turns a variable part-select write into a shift
      // by a negative amount that Verilator does not simulate as written.
      for (int k = 0; k < 4; k++) begin
        if (write_threshold_high && threshold_index == 2'(k)) begin
          threshold[16*k +: 16] <= {ring_in_data, staging};
        end
      end
      ring_start <= write_control;
      ring_dirty <= write_epoch || write_floor_high || write_threshold_high;
    end
  end

  assign ring_config = {epoch, floor, threshold};

endmodule
