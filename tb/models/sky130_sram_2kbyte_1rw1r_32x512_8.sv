// Simulation model of the kit's 512 x 32 SRAM with one read-write and one read port.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [8:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [8:0]  addr1,
    output logic [31:0] dout1
);

  logic [31:0] memory [0:511];

  // PORT 0 INPUT REGISTERS
  logic        port0_select;
  logic        port0_write;
  logic [3:0]  port0_mask;
  logic [8:0]  port0_address;
  logic [31:0] port0_data;
  realtime     port0_time;

  always @(posedge clk0) begin
    port0_select <= !csb0;
    port0_write <= !web0;
    port0_mask <= wmask0;
    port0_address <= addr0;
    port0_data <= din0;
    port0_time <= $realtime;
  end

  // PORT 1 INPUT REGISTERS
  logic        port1_select;
  logic [8:0]  port1_address;
  realtime     port1_time;

  always @(posedge clk1) begin
    port1_select <= !csb1;
    port1_address <= addr1;
    port1_time <= $realtime;
  end

  // PORT 0 WRITE AND READ
  always @(negedge clk0) begin
    if (port0_select && port0_write) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (port0_mask[byte_index]) begin
          memory[port0_address][8*byte_index +: 8] <= port0_data[8*byte_index +: 8];
        end
      end
    end
    if (port0_select && !port0_write) begin
      dout0 <= memory[port0_address];
    end
  end

  // PORT 1 READ
  always @(negedge clk1) begin
    if (port1_select) begin
      dout1 <= memory[port1_address];
    end
  end

  // COLLISION
  // The macro leaves a port 1 read undefined when port 0 writes that address in the same
  // cycle, and the design promises never to do it, so the run stops here. Only requests
  // sampled at a rising edge count, since a start from random or all-ones state fills the
  // input registers before any edge.
  always @(negedge clk0) begin
    if (port0_time > 0.0 && port0_select && port0_write && port1_select && port1_time == port0_time
        && port1_address == port0_address) begin
      $error("port 1 read and port 0 write of address %0d in one cycle", port0_address);
    end
  end

endmodule
