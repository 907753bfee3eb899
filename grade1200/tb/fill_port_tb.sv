// Fill port testbench

`timescale 1ns / 1ps

module fill_port_tb;
  import gme_pkg::*;

  localparam int BANKS = REF_BANKS + SRC_BANKS;
  localparam int DEPTH = 4;
  localparam int SOURCE_BEATS = 64;
  localparam int WINDOW_BEATS = 256;
  localparam int TILE_BEATS = SOURCE_BEATS + WINDOW_BEATS;
  localparam int HOLD_GATHER = 0;
  localparam int HOLD_FILL = 1;
  localparam int WIDTH = 198;
  localparam int HEIGHT = 150;
  localparam int SOURCE_WIDTH = 224;
  localparam int SOURCE_HEIGHT = 160;
  localparam int LATENCY = 16;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_ERRORS = 20;
  localparam int REPORT_CYCLES = 10000;
  localparam int DUE_WORDS = 64;
  localparam int BEAT_DENSITIES [6] = '{100, 100, 100, 70, 40, 10};
  localparam int READ_DENSITIES [5] = '{0, 30, 50, 80, 100};

  // settings
  int seed = 1;
  int hold_percent = 20;
  int tile_count = 120;
  int reset_count = 6;

  // Source tiles may pass the right and bottom edges, so the source picture
  // is the picture rounded up to whole tiles.
  byte unsigned reference_picture [HEIGHT][WIDTH];
  byte unsigned source_picture [SOURCE_HEIGHT][SOURCE_WIDTH];

  typedef struct {
    int tx;
    int ty;
    int wx;
    int wy;
    int slot;
    int reference;
  } tile_t;

  typedef struct {
    bit source;
    int slot;
  } stream_t;

  typedef struct {
    logic [7:0]  address;
    logic [63:0] data;
    int          slot;
    int          number;
  } word_t;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_rst;
  logic [HOLD_COPIES-1:0] hold;
  logic stall_cycle;
  logic result_full_next = 1'b0;
  logic lost_read;

  logic       tile_valid = 1'b0;
  logic       tile_ready;
  logic [9:0] tile_x;
  logic [9:0] tile_y;
  logic [9:0] tile_wx;
  logic [9:0] tile_wy;
  logic       tile_slot;
  logic [2:0] pass_ref;

  logic         fill_req_valid;
  logic         fill_req_valid_core;
  logic         fill_req_ready = 1'b0;
  logic         fill_req_src;
  logic [2:0]   fill_req_ref;
  logic [9:0]   fill_req_x;
  logic [9:0]   fill_req_y;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [127:0] fill_data = '0;
  logic         fill_slice_ready;
  logic         fill_valid_core;
  logic         fill_ready_core;
  logic [127:0] fill_data_core;

  logic [BANKS-1:0]                     read_enable = '0;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] read_address = '0;
  logic [BANKS-1:0]                     bank_ce;
  logic [BANKS-1:0]                     bank_we;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_addr;
  logic [BANKS-1:0][BANK_BITS-1:0]      bank_wdata;
  logic [BANKS-1:0][BANK_BITS-1:0]      bank_rdata;
  logic [1:0]                           slot_full;
  logic                                 release_valid = 1'b0;
  logic                                 release_slot = 1'b0;

  int cycle = 0;
  int errors = 0;
  int beat_density = 100;
  int read_density = 50;

  always #0.5 clk = !clk;

  // design under test, wired as in the 2.0 top
  gme_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (core_rst_n),
    .reset      (core_rst)
  );

  gme_stall u_stall (
    .clk              (clk),
    .rst              (core_rst),
    .lost_read        (lost_read),
    .result_full_next (result_full_next),
    .hold             (hold),
    .stall_cycle      (stall_cycle)
  );

  gme_port_slice #(
    .WIDTH (128)
  ) u_fill_slice (
    .clk         (clk),
    .rst         (core_rst),
    .test_enable (1'b0),
    .in_valid    (fill_valid),
    .in_ready    (fill_slice_ready),
    .in_data     (fill_data),
    .out_valid   (fill_valid_core),
    .out_ready   (fill_ready_core),
    .out_data    (fill_data_core)
  );

  gme_fill u_fill (
    .clk            (clk),
    .rst            (core_rst),
    .hold           (hold[HOLD_FILL]),
    .test_enable    (1'b0),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_x         (tile_x),
    .tile_y         (tile_y),
    .tile_wx        (tile_wx),
    .tile_wy        (tile_wy),
    .tile_slot      (tile_slot),
    .pass_ref       (pass_ref),
    .fill_req_valid (fill_req_valid_core),
    .fill_req_ready (fill_req_ready),
    .fill_req_src   (fill_req_src),
    .fill_req_ref   (fill_req_ref),
    .fill_req_x     (fill_req_x),
    .fill_req_y     (fill_req_y),
    .fill_valid     (fill_valid_core),
    .fill_ready     (fill_ready_core),
    .fill_data      (fill_data_core),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata),
    .slot_full      (slot_full),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .lost_read      (lost_read)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    gme_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  assign fill_req_valid = fill_req_valid_core && core_rst_n;
  assign fill_ready = fill_slice_ready && core_rst_n;

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // first of the two banks that a beat of a tile goes to
  function automatic int first_bank(input int beat);
    if (beat < SOURCE_BEATS) begin
      return REF_BANKS;
    end
    return 2 * (beat % 2);
  endfunction

  // Source words keep the slot in address bit 6, which is where the gather
  // reads them.
  function automatic logic [7:0] word_address(input int beat, input int slot);
    int window_beat;
    if (beat < SOURCE_BEATS) begin
      return 8'(64 * slot + beat);
    end
    window_beat = beat - SOURCE_BEATS;
    return 8'(128 * slot + 2 * (window_beat / 4) + (window_beat % 4) / 2);
  endfunction

  // report one failure
  task automatic fail(input string message);
    errors++;
    $display("FAIL: fill_port_tb: cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("FAIL: fill_port_tb: stopped after %0d errors", errors);
      $fatal(1, "fill_port_tb failed");
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // change beat and read densities in runs
  int phase_end = 0;

  always @(posedge clk) begin
    if (cycle >= phase_end) begin
      beat_density = BEAT_DENSITIES[$urandom % 6];
      read_density = READ_DENSITIES[$urandom % 5];
      phase_end = cycle + random_range(50, 400);
    end
  end

  // send tile descriptors
  tile_t tiles [$];

  always @(posedge clk) begin
    if (core_rst) begin
      tile_valid <= 1'b0;
    end else begin
      if (tile_valid && tile_ready) begin
        void'(tiles.pop_front());
      end
      tile_valid <= tiles.size() > 0;
      if (tiles.size() > 0) begin
        tile_x <= 10'(tiles[0].tx);
        tile_y <= 10'(tiles[0].ty);
        tile_wx <= 10'(tiles[0].wx);
        tile_wy <= 10'(tiles[0].wy);
        tile_slot <= 1'(tiles[0].slot);
        pass_ref <= 3'(tiles[0].reference);
      end
    end
  end

  // The DMA shares core_rst_n with the block and drops its requests and the
  // beat that it offers at the first edge of the raw reset.
  typedef struct {
    bit source;
    int x;
    int y;
    int due;
  } request_t;

  request_t requests [$];
  int dma_beat = 0;

  function automatic logic [127:0] beat_data(input request_t request, input int beat);
    logic [127:0] data;
    int per_row = request.source ? 2 : 4;
    int y = request.y + beat / per_row;
    int x = request.x + 16 * (beat % per_row);
    for (int i = 0; i < 16; i++) begin
      data[8*i +: 8] = request.source ? source_picture[y][x + i] : reference_picture[y][x + i];
    end
    return data;
  endfunction

  always @(posedge clk) begin
    if (!core_rst_n) begin
      requests.delete();
      dma_beat = 0;
      fill_req_ready <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      if (fill_req_valid && fill_req_ready) begin
        automatic request_t request;
        request.source = fill_req_src;
        request.x = int'(fill_req_x);
        request.y = int'(fill_req_y);
        request.due = cycle + LATENCY;
        requests.push_back(request);
      end
      fill_req_ready <= chance(80);

      if (fill_valid && fill_ready) begin
        dma_beat++;
        if (dma_beat == (requests[0].source ? SOURCE_BEATS : WINDOW_BEATS)) begin
          dma_beat = 0;
          void'(requests.pop_front());
        end
      end

      // offer the next beat, or hold the one not taken
      if (fill_valid && !fill_ready) begin
        fill_valid <= 1'b1;
      end else if (requests.size() > 0 && requests[0].due <= cycle && chance(beat_density)) begin
        fill_valid <= 1'b1;
        fill_data <= beat_data(requests[0], dma_beat);
      end else begin
        fill_valid <= 1'b0;
        fill_data <= 128'($urandom);
      end
    end
  end

  // Read the banks in runs of different density, holding the request in a
  // hold cycle as the gather does, and raise result back-pressure at random.
  always @(posedge clk) begin
    if (core_rst) begin
      read_enable <= '0;
      result_full_next <= 1'b0;
    end else begin
      if (!hold[HOLD_GATHER]) begin
        for (int b = 0; b < BANKS; b++) begin
          read_enable[b] <= chance(read_density);
          read_address[b] <= 8'($urandom);
        end
      end
      result_full_next <= chance(hold_percent);
    end
  end

  // Release each slot a while after it fills, as the gather would after the
  // last read of its tile.
  int release_due [2] = '{-1, -1};
  logic [1:0] release_seen = 2'b00;

  always @(posedge clk) begin
    release_valid <= 1'b0;
    if (core_rst) begin
      release_due = '{-1, -1};
      release_seen <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_full[s] && !release_seen[s]) begin
          release_due[s] = cycle + random_range(10, 200);
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (slot_full[s] && release_due[s] >= 0 && release_due[s] <= cycle) begin
          release_valid <= 1'b1;
          release_slot <= 1'(s);
          release_due[s] = -1;
          break;
        end
      end
      release_seen <= slot_full;
    end
  end

  // scoreboard state
  bit      known = 1'b0;
  bit      reset_before = 1'b1;
  bit      raw_before = 1'b0;
  tile_t   taken_tiles [$];
  tile_t   requested_tile;
  stream_t streams [$];
  int      due_first [BANKS];
  int      due_count [BANKS];
  word_t   due_words [BANKS][DUE_WORDS];
  int      queue_level [BANKS];
  int      held = 0;
  int      port_beat = 0;
  int      unit_beat = 0;
  logic [1:0] full_before = 2'b00;

  // counts
  int beats_taken = 0;
  int words_written = 0;
  int tiles_taken = 0;
  int tiles_done = 0;
  int tiles_dropped = 0;
  int slice_full_cycles = 0;
  int unit_wait_cycles = 0;
  int taken_past_full = 0;
  int beats_in_reset = 0;
  int lost_reads = 0;
  int hold_cycles = 0;
  int resets = 0;
  int resets_offered = 0;
  int resets_full = 0;
  int resets_queued = 0;

  // Monitor the port at every edge. The slice's beat count comes from its two
  // handshakes and the queue levels from the pushes and the bank pins.
  always @(posedge clk) begin
    bit port_take;
    bit slice_take;
    bit unit_take;
    bit expect_ready;
    bit needed_full;
    bit port_past_full;
    stream_t stream;
    word_t word;
    int beat;
    string when;
    int bank;

    port_take = fill_valid === 1'b1 && fill_ready === 1'b1;
    slice_take = fill_valid === 1'b1 && fill_slice_ready === 1'b1;
    unit_take = fill_valid_core === 1'b1 && fill_ready_core === 1'b1;
    bank = first_bank((unit_beat + held) % TILE_BEATS);
    port_past_full = queue_level[bank] == DEPTH || queue_level[bank + 1] == DEPTH;

    // count the reset as it falls
    if (known && !core_rst_n && raw_before) begin
      automatic bit queued = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        queued |= queue_level[b] > 0;
      end
      resets++;
      resets_offered += fill_valid === 1'b1;
      resets_full += held == 2;
      resets_queued += queued;
    end

    if (known) begin

      // check the 2.0 port rule
      expect_ready = core_rst_n && !reset_before && held < 2;
      if (fill_ready !== expect_ready) begin
        if (!core_rst_n) begin
          when = " in reset";
        end else if (reset_before) begin
          when = " in the cycle after reset";
        end else begin
          when = "";
        end
        fail($sformatf("port rule: fill_ready %b with %0d beats in the slice%s, expected %b", fill_ready, held, when,
                       expect_ready));
      end
      if (held == 2) begin
        slice_full_cycles++;
      end

      // check the 1.2 rule at the slice output
      bank = first_bank(unit_beat);
      needed_full = queue_level[bank] == DEPTH || queue_level[bank + 1] == DEPTH;
      if (!core_rst && !reset_before && fill_ready_core !== 1'b1) begin
        unit_wait_cycles++;
        if (!needed_full) begin
          fail($sformatf("queue rule: fill unit ready %b before beat %0d of its tile, queues %0d and %0d hold %0d and %0d words",
                         fill_ready_core, unit_beat, bank, bank + 1, queue_level[bank], queue_level[bank + 1]));
        end
      end

      // check bank writes against the words due
      for (int b = 0; b < BANKS; b++) begin
        if ($isunknown(bank_ce[b]) || $isunknown(bank_we[b])) begin
          fail($sformatf("write rule: bank %0d enables unknown (ce %b, we %b)", b, bank_ce[b], bank_we[b]));
        end else if (bank_ce[b] && bank_we[b]) begin
          words_written++;
          queue_level[b]--;
          if (due_count[b] == 0) begin
            fail($sformatf("write rule: bank %0d written at %h with no word due", b, bank_addr[b]));
          end else begin
            word = due_words[b][due_first[b]];
            due_first[b] = (due_first[b] + 1) % DUE_WORDS;
            due_count[b]--;
            if (bank_addr[b] !== word.address || bank_wdata[b] !== word.data) begin
              fail($sformatf("write rule: bank %0d written %h at %h, expected %h at %h (word of beat %0d)",
                             b, bank_wdata[b], bank_addr[b], word.data, word.address, word.number));
            end
          end
        end
      end

      // count fill unit pushes
      if (unit_take && !core_rst) begin
        held--;
        if (held < 0) begin
          fail("write rule: a beat left an empty slice");
          held = 0;
        end
        queue_level[bank]++;
        queue_level[bank + 1]++;
        unit_beat = (unit_beat + 1) % TILE_BEATS;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (queue_level[b] > DEPTH) begin
          fail($sformatf("write rule: bank %0d queue would hold %0d words", b, queue_level[b]));
        end
        if (queue_level[b] < 0) begin
          fail($sformatf("write rule: bank %0d wrote a word that it was never given", b));
          queue_level[b] = 0;
        end
      end

      // take requests in order
      if (fill_req_valid === 1'b1 && fill_req_ready === 1'b1) begin
        if (fill_req_src) begin
          if (taken_tiles.size() == 0) begin
            fail("request rule: source request with no tile taken");
          end else begin
            requested_tile = taken_tiles.pop_front();
            if (fill_req_x != 10'(requested_tile.tx) || fill_req_y != 10'(requested_tile.ty)) begin
              fail($sformatf("request rule: source request at %0d,%0d, expected %0d,%0d", fill_req_x, fill_req_y,
                             requested_tile.tx, requested_tile.ty));
            end
            stream.source = 1'b1;
            stream.slot = requested_tile.slot;
            streams.push_back(stream);
          end
        end else begin
          if (fill_req_x != 10'(requested_tile.wx) || fill_req_y != 10'(requested_tile.wy)) begin
            fail($sformatf("request rule: window request at %0d,%0d, expected %0d,%0d", fill_req_x, fill_req_y,
                           requested_tile.wx, requested_tile.wy));
          end
          stream.source = 1'b0;
          stream.slot = requested_tile.slot;
          streams.push_back(stream);
        end
        if (fill_req_ref != 3'(requested_tile.reference)) begin
          fail($sformatf("request rule: request carries reference %0d, expected %0d", fill_req_ref,
                         requested_tile.reference));
        end
      end

      // The slice sees fill_ready before the raw reset gates it, so in the
      // cycle that the reset falls it can take a beat that the link drops.
      // That beat's words go to the slot that the reset drops and are
      // checked like any other.
      if (slice_take) begin
        bank = first_bank((unit_beat + held) % TILE_BEATS);
        taken_past_full += port_take && port_past_full;
        beats_taken += port_take;
        beats_in_reset += !port_take;
        held++;
        if (streams.size() == 0) begin
          fail("write rule: a beat was taken with no request answered");
        end else begin
          beat = streams[0].source ? port_beat : SOURCE_BEATS + port_beat;
          for (int half = 0; half < 2; half++) begin
            word.address = word_address(beat, streams[0].slot);
            word.data = fill_data[64 * half +: 64];
            word.slot = streams[0].slot;
            word.number = beats_taken + beats_in_reset - 1;
            if (due_count[bank + half] == DUE_WORDS) begin
              fail($sformatf("write rule: bank %0d has %0d words due", bank + half, DUE_WORDS));
            end else begin
              due_words[bank + half][(due_first[bank + half] + due_count[bank + half]) % DUE_WORDS] = word;
              due_count[bank + half]++;
            end
          end
          port_beat++;
          if (port_beat == (streams[0].source ? SOURCE_BEATS : WINDOW_BEATS)) begin
            port_beat = 0;
            void'(streams.pop_front());
          end
        end
      end

      // take tile descriptors
      if (tile_valid === 1'b1 && tile_ready === 1'b1) begin
        automatic tile_t tile;
        tile.tx = int'(tile_x);
        tile.ty = int'(tile_y);
        tile.wx = int'(tile_wx);
        tile.wy = int'(tile_wy);
        tile.slot = int'(tile_slot);
        tile.reference = int'(pass_ref);
        taken_tiles.push_back(tile);
        tiles_taken++;
      end

      // A slot reports full only after every word of its tile is written.
      for (int s = 0; s < 2; s++) begin
        if (slot_full[s] === 1'b1 && !full_before[s] && !core_rst) begin
          automatic int left = 0;
          tiles_done++;
          for (int b = 0; b < BANKS; b++) begin
            for (int i = 0; i < due_count[b]; i++) begin
              left += due_words[b][(due_first[b] + i) % DUE_WORDS].slot == s;
            end
          end
          if (left > 0) begin
            fail($sformatf("write rule: slot %0d reported full with %0d words not written", s, left));
          end
        end
      end

      // count stall causes
      lost_reads += lost_read === 1'b1;
      hold_cycles += hold[HOLD_FILL] === 1'b1;
    end

    // drop the link's requests with the raw reset
    if (!core_rst_n) begin
      streams.delete();
      port_beat = 0;
    end

    // empty the slice, the queues and the slots on a synchronized reset edge
    if (core_rst === 1'b1) begin
      if (known) begin
        tiles_dropped = tiles_taken - tiles_done;
      end
      for (int b = 0; b < BANKS; b++) begin
        due_first[b] = 0;
        due_count[b] = 0;
        queue_level[b] = 0;
      end
      taken_tiles.delete();
      held = 0;
      unit_beat = 0;
      known = 1'b1;
    end

    reset_before = core_rst !== 1'b0;
    raw_before = core_rst_n;
    full_before = core_rst === 1'b1 ? 2'b00 : slot_full;

    if (cycle % REPORT_CYCLES == 0 && cycle > 0) begin
      $display("fill_port_tb: cycle %0d, %0d beats taken, %0d of %0d tiles filled, %0d resets", cycle, beats_taken,
               tiles_done, tile_count, resets);
    end
  end

  // Lower the raw reset just after an edge, once the scoreboard has counted
  // the slice for the cycle, and hold it from the minimum length up.
  task automatic pulse_reset(input int kind);
    int waited = 0;
    do begin
      @(posedge clk);
      #0.1;
      waited++;
    end while (waited < 3000 && !(kind == 0 ? fill_valid && fill_ready && chance(30)
                                 : kind == 1 ? held == 2 : held == 1 && !fill_ready_core));
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES + $urandom % 5) @(posedge clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  // run
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("holds=%d", hold_percent));
    void'($value$plusargs("tiles=%d", tile_count));
    void'($value$plusargs("resets=%d", reset_count));
    void'($urandom(seed));
    $display("fill_port_tb: seed %0d, %0d tiles, holds %0d%%, %0d resets", seed, tile_count, hold_percent, reset_count);

    // make pictures and tiles
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        reference_picture[y][x] = byte'($urandom);
      end
    end
    for (int y = 0; y < SOURCE_HEIGHT; y++) begin
      for (int x = 0; x < SOURCE_WIDTH; x++) begin
        source_picture[y][x] = byte'($urandom);
      end
    end
    for (int t = 0; t < tile_count; t++) begin
      tile_t tile;
      tile.tx = 32 * random_range(0, SOURCE_WIDTH / 32 - 1);
      tile.ty = 32 * random_range(0, SOURCE_HEIGHT / 32 - 1);
      tile.wx = chance(20) ? WIDTH - 64 : 8 * random_range(0, (WIDTH - 64) / 8);
      tile.wy = chance(20) ? HEIGHT - 64 : 8 * random_range(0, (HEIGHT - 64) / 8);
      tile.slot = t % 2;
      tile.reference = random_range(0, 7);
      tiles.push_back(tile);
    end

    repeat (RESET_CYCLES) @(posedge clk);
    core_rst_n <= 1'b1;

    fork
      begin
        // reset in mid-traffic with a beat offered, with the slice full and with the fill unit waiting
        for (int r = 0; r < reset_count; r++) begin
          wait (tiles_done + tiles_dropped >= (r + 1) * tile_count / (reset_count + 1));
          pulse_reset(r % 3);
        end
        wait (tiles_taken == tile_count && tiles_done + tiles_dropped == tile_count);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (2000 * tile_count + 20000) @(posedge clk);
        fail($sformatf("watchdog: %0d of %0d tiles filled, %0d dropped", tiles_done, tile_count, tiles_dropped));
      end
    join_any
    disable fork;

    $display("fill_port_tb: %0d cycles, %0d beats taken, %0d words written, %0d tiles filled, %0d dropped by reset",
             cycle, beats_taken, words_written, tiles_done, tiles_dropped);
    $display("fill_port_tb: slice full in %0d cycles, fill unit waiting in %0d, %0d beats taken past a full queue",
             slice_full_cycles, unit_wait_cycles, taken_past_full);
    $display("fill_port_tb: %0d hold cycles, %0d lost reads, %0d resets, %0d with a beat offered, %0d with the slice full, %0d with words queued",
             hold_cycles, lost_reads, resets, resets_offered, resets_full, resets_queued);
    $display("fill_port_tb: %0d beats taken by the slice while the raw reset gated fill_ready", beats_in_reset);

    // check that every word arrived and every case was reached
    for (int b = 0; b < BANKS; b++) begin
      if (due_count[b] != 0) begin
        fail($sformatf("write rule: bank %0d never wrote %0d words, the first of beat %0d", b, due_count[b],
                       due_words[b][due_first[b]].number));
      end
    end
    if (held != 0) begin
      fail($sformatf("write rule: %0d beats never left the slice", held));
    end
    if (slice_full_cycles == 0 || unit_wait_cycles == 0 || taken_past_full == 0 || tiles_done == 0) begin
      fail("a case was not reached, see the counts above");
    end
    if (reset_count >= 3 && (resets_offered == 0 || resets_full == 0 || resets_queued == 0)) begin
      fail("a reset case was not reached, see the counts above");
    end

    if (errors == 0) begin
      $display("PASS: fill_port_tb");
      $finish;
    end else begin
      $display("FAIL: fill_port_tb: %0d errors", errors);
      $fatal(1, "fill_port_tb failed");
    end
  end

endmodule
