// Vertical filter reset testbench

`timescale 1ns / 1ps

module vfilter_reset_tb;

  localparam int RING_ROWS = 18;
  localparam int SAMPLE_BITS = 14;
  localparam int BLOCK_PIXELS = 64;
  localparam int MAX_ERRORS = 20;

  typedef struct {
    int block;
    int pixel;
    bit in_picture;
    bit last;
  } pixel_t;

  logic                                  clk = 1'b0;
  logic                                  reset = 1'b1;
  logic                                  hold = 1'b0;
  logic                                  start = 1'b0;
  logic [9:0]                            block_phase = '0;
  logic [4:0]                            block_base = '0;
  logic [3:0]                            block_cols = 4'd8;
  logic [3:0]                            block_rows = 4'd8;
  logic                                  block_last = 1'b0;
  logic [RING_ROWS-1:0][SAMPLE_BITS-1:0] column = '0;
  logic [RING_ROWS-1:0]                  rotate;
  logic                                  source_read;
  logic [5:0]                            source_pixel;
  logic                                  out_valid;
  logic [7:0]                            out_pred;
  logic                                  out_inside;
  logic                                  out_last;

  // settings
  int seed = 1;
  int blocks = 400;

  // scoreboard
  pixel_t expected [$];
  int     cycle = 0;
  int     errors = 0;
  int     since_reset = 1000;

  // counts
  int blocks_started = 0;
  int blocks_whole = 0;
  int pixels_out = 0;
  int resets = 0;
  int resets_in_block = 0;
  int resets_held = 0;
  int resets_short = 0;
  int hold_cycles = 0;

  gme_warp_vfilter #(
    .RING_ROWS   (RING_ROWS),
    .SAMPLE_BITS (SAMPLE_BITS)
  ) u_vertical (
    .clk          (clk),
    .reset        (reset),
    .hold         (hold),
    .test_enable  (1'b0),
    .gamma        (10'sd0),
    .delta        (10'sd0),
    .phase_base   (12'd1032),
    .start        (start),
    .block_phase  (block_phase),
    .block_base   (block_base),
    .block_cols   (block_cols),
    .block_rows   (block_rows),
    .block_last   (block_last),
    .column       (column),
    .rotate       (rotate),
    .source_read  (source_read),
    .source_pixel (source_pixel),
    .out_valid    (out_valid),
    .out_pred     (out_pred),
    .out_inside   (out_inside),
    .out_last     (out_last)
  );

  always #0.5 clk = !clk;

  // report one failure
  task automatic fail(input string message);
    errors++;
    $display("FAIL: vfilter_reset_tb: cycle %0d: %s", cycle, message);
    $error("%s", message);
    if (errors >= MAX_ERRORS) begin
      $display("FAIL: vfilter_reset_tb: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // score every edge
  // A pixel is taken at an edge that ends a cycle without hold. A reset drops every pixel in flight,
  // whatever hold does, so none may follow it until a block is started again.
  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      expected.delete();
      since_reset = 0;
    end else begin
      since_reset++;
      if (!hold && start) begin
        for (int p = 0; p < BLOCK_PIXELS; p++) begin
          pixel_t pixel;
          pixel.block = blocks_started;
          pixel.pixel = p;
          pixel.in_picture = p / 8 < int'(block_rows) && p % 8 < int'(block_cols);
          pixel.last = block_last && p == BLOCK_PIXELS - 1;
          expected.push_back(pixel);
        end
        blocks_started++;
      end
      if (!hold && out_valid === 1'b1) begin
        pixels_out++;
        if (expected.size() == 0) begin
          fail($sformatf("a pixel left %0d cycles after a reset, before any block was started", since_reset));
        end else begin
          if (out_inside !== expected[0].in_picture || out_last !== expected[0].last) begin
            fail($sformatf("pixel %0d of block %0d left with inside %b last %b, expected %b %b", expected[0].pixel,
                           expected[0].block, out_inside, out_last, expected[0].in_picture, expected[0].last));
          end
          if (expected[0].pixel == BLOCK_PIXELS - 1) begin
            blocks_whole++;
          end
          void'(expected.pop_front());
        end
      end
    end
    hold_cycles += hold;
  end

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // drive one cycle
  task automatic drive(input bit held);
    @(posedge clk);
    #0.1;
    hold = held;
    for (int row = 0; row < RING_ROWS; row++) begin
      column[row] = SAMPLE_BITS'($urandom);
    end
  endtask

  // start one block and keep start high until a cycle without hold takes it, as the pair does
  task automatic start_block(input int hold_percent);
    @(posedge clk);
    #0.1;
    start = 1'b1;
    block_phase = 10'($urandom);
    block_base = 5'($urandom % RING_ROWS);
    block_cols = 4'(1 + $urandom % 8);
    block_rows = 4'(1 + $urandom % 8);
    block_last = chance(30);
    hold = chance(hold_percent);
    while (hold) begin
      drive(chance(hold_percent));
    end
    @(posedge clk);
    #0.1;
    start = 1'b0;
    hold = chance(hold_percent);
  endtask

  // Reset for one to eight cycles, with hold high throughout, low throughout or at random. In the block
  // the stall register clears with the same reset, but the filter's own rule is that reset wins over hold.
  task automatic pulse_reset();
    int length;
    int pattern;
    length = 1 + $urandom % 8;
    pattern = $urandom % 3;
    resets++;
    resets_in_block += expected.size() > 0;
    resets_held += pattern == 0;
    resets_short += length == 1;
    for (int c = 0; c < length; c++) begin
      @(posedge clk);
      #0.1;
      reset = 1'b1;
      hold = pattern == 0 ? 1'b1 : pattern == 1 ? 1'b0 : chance(50);
    end
    @(posedge clk);
    #0.1;
    reset = 1'b0;
    hold = chance(30);
  endtask

  // run
  initial begin
    int hold_percent;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("blocks=%d", blocks));
    void'($urandom(seed));
    $display("vfilter_reset_tb: seed %0d, %0d blocks", seed, blocks);

    repeat (4) drive(1'b0);
    reset = 1'b0;

    // Start blocks with random holds and reset at a random point of some of them, often while
    // the last pixels of a block are still in the pipe. The next block starts no earlier than 64
    // cycles without hold after the last, as in the pair.
    for (int b = 0; b < blocks; b++) begin
      int length;
      bit cut;
      hold_percent = (b % 4) * 15;
      start_block(hold_percent);
      cut = chance(30);
      length = cut ? BLOCK_PIXELS - 24 + $urandom % 32 : BLOCK_PIXELS + $urandom % 12;
      for (int c = 0; c < length; c += !hold) begin
        drive(chance(hold_percent));
      end
      if (cut) begin
        pulse_reset();
        repeat ($urandom % 12) drive(chance(hold_percent));
      end
      if (b % 100 == 99) begin
        $display("vfilter_reset_tb: cycle %0d, %0d blocks started, %0d whole, %0d resets", cycle, blocks_started,
                 blocks_whole, resets);
      end
    end

    // drain
    repeat (80) drive(1'b0);
    if (expected.size() != 0) begin
      fail($sformatf("%0d pixels never left, the first is pixel %0d of block %0d", expected.size(),
                     expected[0].pixel, expected[0].block));
    end

    $display("vfilter_reset_tb: %0d cycles, %0d blocks started, %0d whole, %0d pixels out, %0d hold cycles", cycle,
             blocks_started, blocks_whole, pixels_out, hold_cycles);
    $display("vfilter_reset_tb: %0d resets, %0d with pixels in flight, %0d held throughout, %0d of one cycle", resets,
             resets_in_block, resets_held, resets_short);

    // check that every case was seen
    if (blocks_whole < blocks / 2 || resets_in_block == 0 || resets_held == 0 || resets_short == 0) begin
      fail("a case was not reached, see the counts above");
    end

    if (errors == 0) begin
      $display("PASS: vfilter_reset_tb");
    end else begin
      $display("FAIL: vfilter_reset_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
