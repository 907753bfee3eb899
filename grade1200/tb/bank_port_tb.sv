// Bank port testbench

`timescale 1ns / 1ps

module bank_port_tb;

  localparam int DEPTH = 4;
  localparam int TILE_WORDS = 128;
  localparam int MAX_ERRORS = 20;
  localparam int PERCENTS [6] = '{0, 20, 50, 70, 90, 100};

  typedef struct {
    logic [63:0] data;
    bit          slot;
    int          word;
    int          tile;
  } entry_t;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        hold = 1'b0;
  logic        push = 1'b0;
  logic [63:0] push_data = '0;
  logic        push_slot = 1'b0;
  logic        read_enable = 1'b0;
  logic [7:0]  read_address = '0;
  logic        bank_ce;
  logic        bank_we;
  logic [7:0]  bank_addr;
  logic [63:0] bank_wdata;
  logic        full_if_push;
  logic        full_if_idle;
  logic        lost_read;
  logic        tile_written;
  logic        tile_slot;

  // settings
  int seed = 1;
  int cycles = 40000;
  bit spaced = 0;

  // scoreboard
  entry_t queue [$];
  bit     last_read_enable = 1'b0;
  logic [7:0] last_read_address = '0;
  int     cycle = 0;
  int     errors = 0;

  // stimulus state
  logic ready = 1'b0;
  int   hold_left = 0;
  int   reset_left = 0;
  int   switch_left = 0;
  int   gap_left = 0;
  int   tile_number = 0;
  int   tile_word = 0;
  bit   tile_slot_next = 1'b0;
  bit   slot_of_tile = 1'b0;
  int   push_percent = 100;
  int   read_percent = 50;
  int   hold_per_mille = 50;

  // counts
  int words_in = 0;
  int words_written = 0;
  int tiles_written = 0;
  int forced_writes = 0;
  int lost_reads = 0;
  int repeated_reads = 0;
  int held_full = 0;
  int held_full_other_slot = 0;
  int resets = 0;
  int resets_full = 0;

  gme_bank_port #(
    .COUNT_BITS (7)
  ) u_port (
    .clk          (clk),
    .rst          (rst),
    .hold         (hold),
    .test_enable  (1'b0),
    .push         (push),
    .push_data    (push_data),
    .push_slot    (push_slot),
    .read_enable  (read_enable),
    .read_address (read_address),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .full_if_push (full_if_push),
    .full_if_idle (full_if_idle),
    .lost_read    (lost_read),
    .tile_written (tile_written),
    .tile_slot    (tile_slot)
  );

  always #0.5 clk = !clk;

  // report one failure
  task automatic fail(input string message);
    errors++;
    $display("FAIL: bank_port_tb: cycle %0d: %s", cycle, message);
    $error("%s", message);
    if (errors >= MAX_ERRORS) begin
      $display("FAIL: bank_port_tb: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic string word_name(input entry_t entry);
    return $sformatf("word %0d of tile %0d (slot %0d)", entry.word, entry.tile, entry.slot);
  endfunction

  // check a write of the oldest queued word
  // Words of a tile arrive in address order, so word w of a tile in slot s belongs at address {s, w}.
  task automatic check_write(input string kind);
    entry_t head;
    logic [7:0] address;
    head = queue[0];
    address = {1'(head.slot), 7'(head.word)};
    if (bank_ce !== 1'b1 || bank_we !== 1'b1) begin
      fail($sformatf("%s write of %s expected, pins show ce %b we %b", kind, word_name(head), bank_ce, bank_we));
    end else if (bank_addr !== address) begin
      fail($sformatf("%s write of %s to address %h, expected %h in slot %0d", kind, word_name(head), bank_addr,
                     address, head.slot));
    end else if (bank_wdata !== head.data) begin
      fail($sformatf("%s write of %s carries %h, expected %h", kind, word_name(head), bank_wdata, head.data));
    end
    if (tile_written !== (head.word == TILE_WORDS - 1)) begin
      fail($sformatf("tile_written %b at %s", tile_written, word_name(head)));
    end else if (tile_written === 1'b1 && tile_slot !== 1'(head.slot)) begin
      fail($sformatf("tile %0d reported written in slot %b, expected %0d", head.tile, tile_slot, head.slot));
    end
    if (tile_written === 1'b1) begin
      tiles_written++;
    end
    void'(queue.pop_front());
    words_written++;
  endtask

  // check the pins of the cycle that ends at this edge
  // A hold cycle repeats the read before it, a full queue outside hold writes its oldest word and loses
  // a read of that cycle, and a queued word is written in any other cycle without a read.
  task automatic check_pins();
    bit full;
    int queued;
    queued = queue.size();
    full = queued == DEPTH;
    if (hold && full) begin
      held_full++;
      if (queue[0].slot != push_slot) begin
        held_full_other_slot++;
      end
    end
    if (hold && last_read_enable) begin
      repeated_reads++;
      if (bank_ce !== 1'b1 || bank_we !== 1'b0 || bank_addr !== last_read_address) begin
        fail($sformatf("hold cycle shows ce %b we %b address %h, expected the repeated read of %h", bank_ce, bank_we,
                       bank_addr, last_read_address));
      end
    end else if (!hold && full) begin
      forced_writes++;
      check_write("forced");
    end else if (!hold && read_enable) begin
      if (bank_ce !== 1'b1 || bank_we !== 1'b0 || bank_addr !== read_address) begin
        fail($sformatf("read of %h shows ce %b we %b address %h", read_address, bank_ce, bank_we, bank_addr));
      end
    end else if (queue.size() > 0) begin
      check_write("free");
    end else if (bank_ce !== 1'b0) begin
      fail($sformatf("ce %b with nothing to read or write", bank_ce));
    end
    if (lost_read !== (!hold && full && read_enable)) begin
      fail($sformatf("lost_read %b with hold %b, %0d words queued and read_enable %b", lost_read, hold, queued,
                     read_enable));
    end
    lost_reads += lost_read === 1'b1;
  endtask

  // score every edge
  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      if (queue.size() == DEPTH) begin
        resets_full++;
      end
      queue.delete();
      last_read_enable = 1'b0;
    end else begin
      check_pins();
      if (push) begin
        entry_t entry;
        if (queue.size() == DEPTH) begin
          fail($sformatf("word pushed into a full queue, ready %b", ready));
        end
        entry.data = push_data;
        entry.slot = push_slot;
        entry.word = tile_word;
        entry.tile = tile_number;
        queue.push_back(entry);
        words_in++;
      end
      if (!hold) begin
        last_read_enable = read_enable;
        last_read_address = read_address;
      end
    end

    // take the next ready as the fill does, from the queue state before the edge
    ready <= !rst && (push ? !full_if_push : !full_if_idle);
    if (cycle % 10000 == 0) begin
      $display("bank_port_tb: cycle %0d, %0d words written, %0d tiles, %0d forced writes", cycle, words_written,
               tiles_written, forced_writes);
    end
  end

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // drive one cycle
  // A spaced run pushes at most every other cycle, as a reference bank gets its words. push_slot
  // follows the tile whose words are arriving and moves to the next tile's slot only after the last
  // word, as the fill's order register does.
  task automatic drive();
    @(posedge clk);
    #0.1;

    // reset, rarely and for a few cycles
    if (reset_left > 0) begin
      reset_left--;
      rst = 1'b1;
    end else if ($urandom % 4000 == 0) begin
      rst = 1'b1;
      reset_left = $urandom % 4;
      resets++;
    end else begin
      rst = 1'b0;
    end

    // advance the tile count after a push
    if (push) begin
      tile_word++;
      if (tile_word == TILE_WORDS) begin
        tile_word = 0;
        tile_number++;
        tile_slot_next = chance(70) ? !slot_of_tile : slot_of_tile;
        switch_left = $urandom % 3;
        gap_left = chance(50) ? 0 : $urandom % 24;
      end
    end
    if (rst && tile_word != 0) begin
      tile_word = 0;
      tile_number++;
    end
    if (tile_word == 0 && slot_of_tile != tile_slot_next) begin
      if (switch_left == 0) begin
        slot_of_tile = tile_slot_next;
      end else begin
        switch_left--;
      end
    end
    push_slot = slot_of_tile;

    // hold in bursts
    if (hold_left > 0) begin
      hold_left--;
      hold = 1'b1;
    end else if (int'($urandom % 1000) < hold_per_mille) begin
      hold_left = $urandom % 12;
      hold = 1'b1;
    end else begin
      hold = 1'b0;
    end

    // read and push
    if (!hold) begin
      read_enable = chance(read_percent);
      read_address = 8'($urandom);
    end
    if (gap_left > 0) begin
      gap_left--;
      push = 1'b0;
    end else begin
      push = ready && !rst && slot_of_tile == tile_slot_next && !(spaced && push) && chance(push_percent);
    end
    push_data = {$urandom, $urandom};
  endtask

  // run
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    spaced = $test$plusargs("spaced");
    void'($urandom(seed));
    if (spaced) begin
      $display("bank_port_tb: seed %0d, spaced pushes for %0d cycles", seed, cycles);
    end else begin
      $display("bank_port_tb: seed %0d, back-to-back pushes for %0d cycles", seed, cycles);
    end

    repeat (4) @(posedge clk);

    // random densities, phase by phase
    while (cycle < cycles) begin
      push_percent = PERCENTS[2 + $urandom % 4];
      read_percent = PERCENTS[$urandom % 6];
      hold_per_mille = 20 + $urandom % 100;
      repeat (100 + $urandom % 900) drive();
    end

    // drain without holds or reads
    hold_per_mille = 0;
    read_percent = 0;
    push_percent = 0;
    repeat (40) drive();
    if (queue.size() != 0) begin
      fail($sformatf("%0d words never written, the first is %s", queue.size(), word_name(queue[0])));
    end

    $display("bank_port_tb: %0d cycles, %0d words in, %0d written, %0d tiles written, %0d resets, %0d of them while full",
             cycle, words_in, words_written, tiles_written, resets, resets_full);
    $display("bank_port_tb: %0d forced writes, %0d lost reads, %0d repeated reads, %0d hold cycles full, %0d of them with the oldest word in the other slot",
             forced_writes, lost_reads, repeated_reads, held_full, held_full_other_slot);

    // check that every case was seen
    if (tiles_written < 20 || forced_writes == 0 || lost_reads == 0 || repeated_reads == 0 || held_full_other_slot == 0
        || resets == 0) begin
      fail("a case was not reached, see the counts above");
    end

    if (errors == 0) begin
      $display("PASS: bank_port_tb");
    end else begin
      $display("FAIL: bank_port_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
