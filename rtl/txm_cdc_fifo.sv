// Asynchronous FIFO of eight stream words from the coder clock to the core clock.
module txm_cdc_fifo (
  // CODER SIDE
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_flush,            // core reset seen in the coder domain, asynchronous
  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic        write_ready,

  // CORE SIDE
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_flush,             // coder reset seen in the core domain, at a clock edge
  output logic        read_valid,
  output logic [31:0] read_data,
  input  logic        read_ready
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    binary[2] = binary[3] ^ gray[2];
    binary[1] = binary[2] ^ gray[1];
    binary[0] = binary[1] ^ gray[0];
    return binary;
  endfunction

  // POINTERS
  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic       read_running;

  // CODER SIDE
  logic [31:0] storage [DEPTH];
  logic [3:0]  read_gray_synced;
  logic [3:0]  read_pointer_seen;
  logic        read_running_synced;
  logic        push;
  logic [3:0]  write_pointer_next;
  logic        full_next;
  logic        write_clear_n;

  txm_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_synced)
  );

  txm_sync #(.WIDTH(1)) u_read_running_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_running),
    .q(read_running_synced)
  );

  assign read_pointer_seen = from_gray(read_gray_synced);
  assign push = write_valid & write_ready;
  assign write_pointer_next = write_pointer + {3'd0, push};
  assign full_next = (write_pointer_next[3] != read_pointer_seen[3])
                   && (write_pointer_next[2:0] == read_pointer_seen[2:0]);

  // The coder side takes the flush through clear pins alone, as it takes its reset.
  // Ready drops as soon as either is asserted, so no word is taken while the logic
  // behind the port is in reset. It rises only once the core side is out of reset and
  // flush as well.
  assign write_clear_n = write_rst_n & ~write_flush;

  always_ff @(posedge write_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  always_ff @(posedge write_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= read_running_synced & ~full_next;
    end
  end

  // A write cut by either reset can leave a torn entry, which is written again before
  // it is read.
  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_pointer[2:0]] <= write_data;
    end
  end

  // CORE SIDE
  logic [3:0] write_gray_synced;
  logic [3:0] write_pointer_seen;
  logic       empty;
  logic       load;
  logic [3:0] read_pointer_next;

  txm_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_gray),
    .q(write_gray_synced)
  );

  assign write_pointer_seen = from_gray(write_gray_synced);
  assign empty = read_pointer == write_pointer_seen;
  assign load = ~empty & (~read_valid | read_ready);
  assign read_pointer_next = read_pointer + 4'd1;

  // A coder reset clears the write pointer at once. This side acts on the flush at the
  // second or third edge after the reset falls and on the cleared pointer at the third
  // or fourth, and the parser drops the word on offer at the edge where it takes the
  // flush, so no stale entry reaches the parser.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
      read_running <= 1'b0;
    end else if (read_flush) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
      read_running <= 1'b0;
    end else begin
      read_running <= 1'b1;
      if (load) begin
        read_pointer <= read_pointer_next;
        read_gray <= to_gray(read_pointer_next);
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  // Words are read under the synchronized write pointer, so an entry is stable when
  // it is taken.
  always_ff @(posedge read_clk) begin
    if (load & ~read_flush) begin
      read_data <= storage[read_pointer[2:0]];
    end
  end

  // ASSERTIONS
  logic full;

  assign full = (write_pointer[3] != read_pointer_seen[3])
              && (write_pointer[2:0] == read_pointer_seen[2:0]);

  assert property (@(posedge write_clk) disable iff (!write_rst_n) push |-> !full);

endmodule
