`timescale 1ns/1ps

// Enabled cycles of each macro, counted by the bench's macro models
package pwc_macro_enables;
  longint unsigned bank [9];                  // bank macros 0 to 7, and 8 for a path without a bank number
  longint unsigned hint;
endpackage

// One stored bit for a bank's macro model to invert, taken when bank is not -1
package pwc_macro_upsets;
  int bank = -1;
  int word;
  int bit_index;
endpackage

module pwc_tb;

  localparam int FILL_WINDOW = 48;
  localparam bit [15:0] VMID_MAIN = 16'h0042;
  localparam bit [15:0] VMID_OTHER = 16'h1234;
  localparam bit [15:0] VMID_WORKLOAD = 16'h0001;

  // CLOCKS AND RESETS
  real       core_period = 1.176;
  real       ahb_period = 2.0;
  real       tck_period = 20.0;
  logic      core_clk = 1'b0;
  logic      ahb_clk = 1'b0;
  logic      tck = 1'b0;
  bit        tck_enable = 1'b1;
  logic      core_rst_n = 1'b0;
  logic      ahb_rst_n = 1'b0;
  logic      trst_n = 1'b0;
  longint    cycle = 0;
  string     test_name = "";
  int        seed = 1;
  int        bench_errors = 0;
  bit        bist_active = 1'b0;

  initial begin
    real start_phase;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    start_phase = 0.37 * core_period;
    #(start_phase);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.83);
    forever #(ahb_period / 2.0) ahb_clk = ~ahb_clk;
  end

  // Stopping tck leaves it low.
  initial begin
    #(3.1);
    forever begin
      #(tck_period / 2.0);
      if (tck_enable || tck)
        tck = ~tck;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // PORTS
  logic         req_valid [4];
  logic         req_ready [4];
  logic [47:21] req_va [4];
  logic [1:0]   req_level [4];
  logic [15:0]  req_asid [4];
  logic [15:0]  req_vmid [4];
  logic [4:0]   req_walk [4];
  logic         rsp_valid [4];
  logic [4:0]   rsp_walk [4];
  logic         rsp_hit [4];
  logic [1:0]   rsp_level [4];
  logic [47:12] rsp_ptr [4];
  logic [4:0]   rsp_attr [4];
  logic [31:0]  replay [4];
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [127:0] fill_data = '0;
  logic [1:0]   fill_walker = '0;
  logic [4:0]   fill_walk = '0;
  logic         mnt_valid = 1'b0;
  logic         mnt_ready;
  logic [1:0]   mnt_op = '0;
  logic [15:0]  mnt_vmid = '0;
  logic [15:0]  mnt_asid = '0;
  logic [47:21] mnt_va = '0;
  logic         mnt_done;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic [11:0]  scan_out;

  // One slave on the bus, so its own ready is the bus ready.
  assign ahb_hready = ahb_hreadyout;

  initial begin
    for (int w = 0; w < 4; w++) begin
      req_valid[w] = 1'b0;
      req_va[w] = '0;
      req_level[w] = '0;
      req_asid[w] = '0;
      req_vmid[w] = '0;
      req_walk[w] = '0;
    end
  end

  pwc dut (
    .core_clk        (core_clk),
    .ahb_clk         (ahb_clk),
    .tck             (tck),
    .core_rst_n      (core_rst_n),
    .ahb_rst_n       (ahb_rst_n),
    .trst_n          (trst_n),
    .wlk0_req_valid  (req_valid[0]),
    .wlk0_req_ready  (req_ready[0]),
    .wlk0_req_va     (req_va[0]),
    .wlk0_req_level  (req_level[0]),
    .wlk0_req_asid   (req_asid[0]),
    .wlk0_req_vmid   (req_vmid[0]),
    .wlk0_req_walk   (req_walk[0]),
    .wlk0_rsp_valid  (rsp_valid[0]),
    .wlk0_rsp_walk   (rsp_walk[0]),
    .wlk0_rsp_hit    (rsp_hit[0]),
    .wlk0_rsp_level  (rsp_level[0]),
    .wlk0_rsp_ptr    (rsp_ptr[0]),
    .wlk0_rsp_attr   (rsp_attr[0]),
    .wlk0_replay     (replay[0]),
    .wlk1_req_valid  (req_valid[1]),
    .wlk1_req_ready  (req_ready[1]),
    .wlk1_req_va     (req_va[1]),
    .wlk1_req_level  (req_level[1]),
    .wlk1_req_asid   (req_asid[1]),
    .wlk1_req_vmid   (req_vmid[1]),
    .wlk1_req_walk   (req_walk[1]),
    .wlk1_rsp_valid  (rsp_valid[1]),
    .wlk1_rsp_walk   (rsp_walk[1]),
    .wlk1_rsp_hit    (rsp_hit[1]),
    .wlk1_rsp_level  (rsp_level[1]),
    .wlk1_rsp_ptr    (rsp_ptr[1]),
    .wlk1_rsp_attr   (rsp_attr[1]),
    .wlk1_replay     (replay[1]),
    .wlk2_req_valid  (req_valid[2]),
    .wlk2_req_ready  (req_ready[2]),
    .wlk2_req_va     (req_va[2]),
    .wlk2_req_level  (req_level[2]),
    .wlk2_req_asid   (req_asid[2]),
    .wlk2_req_vmid   (req_vmid[2]),
    .wlk2_req_walk   (req_walk[2]),
    .wlk2_rsp_valid  (rsp_valid[2]),
    .wlk2_rsp_walk   (rsp_walk[2]),
    .wlk2_rsp_hit    (rsp_hit[2]),
    .wlk2_rsp_level  (rsp_level[2]),
    .wlk2_rsp_ptr    (rsp_ptr[2]),
    .wlk2_rsp_attr   (rsp_attr[2]),
    .wlk2_replay     (replay[2]),
    .wlk3_req_valid  (req_valid[3]),
    .wlk3_req_ready  (req_ready[3]),
    .wlk3_req_va     (req_va[3]),
    .wlk3_req_level  (req_level[3]),
    .wlk3_req_asid   (req_asid[3]),
    .wlk3_req_vmid   (req_vmid[3]),
    .wlk3_req_walk   (req_walk[3]),
    .wlk3_rsp_valid  (rsp_valid[3]),
    .wlk3_rsp_walk   (rsp_walk[3]),
    .wlk3_rsp_hit    (rsp_hit[3]),
    .wlk3_rsp_level  (rsp_level[3]),
    .wlk3_rsp_ptr    (rsp_ptr[3]),
    .wlk3_rsp_attr   (rsp_attr[3]),
    .wlk3_replay     (replay[3]),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .fill_walker     (fill_walker),
    .fill_walk       (fill_walk),
    .mnt_valid       (mnt_valid),
    .mnt_ready       (mnt_ready),
    .mnt_op          (mnt_op),
    .mnt_vmid        (mnt_vmid),
    .mnt_asid        (mnt_asid),
    .mnt_va          (mnt_va),
    .mnt_done        (mnt_done),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (12'h000),
    .scan_out        (scan_out)
  );

  int model_errors;

  pwc_ref scoreboard (
    .core_clk      (core_clk),
    .ahb_clk       (ahb_clk),
    .core_rst_n    (core_rst_n),
    .ahb_rst_n     (ahb_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_va        (req_va),
    .req_level     (req_level),
    .req_asid      (req_asid),
    .req_vmid      (req_vmid),
    .req_walk      (req_walk),
    .rsp_valid     (rsp_valid),
    .rsp_walk      (rsp_walk),
    .rsp_hit       (rsp_hit),
    .rsp_level     (rsp_level),
    .rsp_ptr       (rsp_ptr),
    .rsp_attr      (rsp_attr),
    .replay        (replay),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .fill_walker   (fill_walker),
    .fill_walk     (fill_walk),
    .mnt_valid     (mnt_valid),
    .mnt_ready     (mnt_ready),
    .mnt_op        (mnt_op),
    .mnt_vmid      (mnt_vmid),
    .mnt_asid      (mnt_asid),
    .mnt_va        (mnt_va),
    .mnt_done      (mnt_done),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .bist_active   (bist_active),
    .errors        (model_errors)
  );

  // RESET AND REPLAY EDGES
  // First edge that samples core_rst_n high after a reset, and the last
  // all-ones replay on every walker
  longint    core_release_cycle = -1;
  longint    all_ones_cycle = -1;
  bit        core_reset_sampled = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_sampled = 1;
    end else if (core_reset_sampled) begin
      core_reset_sampled = 0;
      core_release_cycle = cycle;
    end
    if (replay[0] == 32'hffff_ffff && replay[1] == 32'hffff_ffff && replay[2] == 32'hffff_ffff && replay[3] == 32'hffff_ffff)
      all_ones_cycle = cycle;
  end

  // RANDOM STREAMS
  // Own generators, so a run repeats whatever the simulator does to $urandom.
  localparam int STREAM_WALK = 0;
  localparam int STREAM_TEST = 1;
  localparam int STREAM_AHB = 2;
  localparam int STREAM_MNT = 3;

  longint unsigned random_state [4];

  function automatic int unsigned random_next(int stream);
    longint unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[stream] = x;
    return x[31:0] ^ x[63:32];
  endfunction

  function automatic int random_below(int stream, int n);
    return int'(random_next(stream) % n);
  endfunction

  function automatic longint unsigned mix(longint unsigned x);
    x = x ^ (x >> 31);
    x = x * 64'h7fb5_d329_728e_a185;
    x = x ^ (x >> 27);
    x = x * 64'h81da_def4_bc2d_d44d;
    x = x ^ (x >> 33);
    return x;
  endfunction

  // ENTRY HELPERS
  function automatic bit [26:0] tag_mask(bit [1:0] level, bit [26:0] va);
    case (level)
      2'd0: return {va[26:18], 18'h0};
      2'd1: return {va[26:9], 9'h0};
      default: return va;
    endcase
  endfunction

  // Bank in bits 2:0, row in bits 8:3, as the specification gives them.
  function automatic bit [2:0] hash_spread(bit [26:0] va);
    bit [2:0] spread;
    spread = 3'h0;
    for (int i = 0; i < 6; i++)
      if (va[i])
        spread ^= va[9 + 3 * i +: 3];
    return spread;
  endfunction

  function automatic bit [8:0] bank_hash(bit [1:0] level, bit [26:0] va);
    if (level == 2'd1)
      return va[17:9] ^ va[26:18] ^ 9'h1A5;
    return va[8:0] ^ va[17:9] ^ va[26:18] ^ {hash_spread(va), 6'h0};
  endfunction

  // Page tables: a pointer is a function of its translation and of the
  // number of invalidations so far, so a pointer read before an
  // invalidation differs from one read after it.
  int epoch = 0;

  function automatic bit [35:0] table_ptr(bit [1:0] level, bit [26:0] va, bit [15:0] vmid, bit [15:0] asid, int at_epoch);
    longint unsigned h;
    h = mix({1'b0, level, tag_mask(level, va), vmid, asid} ^ (longint'(at_epoch) << 43) ^ 64'h5bd1_e995_0000_0000);
    return h[35:0];
  endfunction

  function automatic bit [4:0] table_attr(bit [1:0] level, bit [26:0] va, bit [15:0] vmid, bit [15:0] asid);
    longint unsigned h;
    h = mix({1'b1, level, tag_mask(level, va), vmid, asid});
    return h[44:40];
  endfunction

  function automatic bit [127:0] make_fill(bit [1:0] level, bit [26:0] va, bit [15:0] asid, bit [15:0] vmid, bit shared,
                                           bit [35:0] ptr, bit [4:0] attr);
    bit [127:0] data;
    data = {random_next(STREAM_TEST), random_next(STREAM_TEST), random_next(STREAM_TEST), random_next(STREAM_TEST)};
    data[2:1] = level;
    data[29:3] = va;
    data[45:30] = asid;
    data[61:46] = vmid;
    data[62] = shared;
    data[98:63] = ptr;
    data[103:99] = attr;
    return data;
  endfunction

  function automatic void bench_error(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("error: cycle %0d: %s", cycle, text);
  endfunction

  // QUEUES OF THE PORT ENGINES
  typedef struct {
    bit [4:0]  walk;
    bit [1:0]  level;
    bit [26:0] va;
    bit [15:0] asid;
    bit [15:0] vmid;
    longint    not_before;
    int        tag;
    int        after_fill;  // fill tag that must be accepted first, or -1
    int        after_gap;   // cycles after that acceptance
  } lookup_req_t;

  typedef struct {
    lookup_req_t req;
    longint    accepted;
  } outstanding_t;

  typedef struct {
    int        tag;
    bit [4:0]  walk;
    longint    accepted;
    longint    delivered;
    bit        hit;
    bit [1:0]  level;
    bit [35:0] ptr;
    bit [4:0]  attr;
  } response_t;

  typedef struct {
    bit [1:0]  walker;
    bit [4:0]  walk;
    bit [127:0] data;
    longint    not_before;
    longint    queued;
    int        tag;
  } fill_req_t;

  typedef struct {
    bit [1:0]  op;
    bit [15:0] vmid;
    bit [15:0] asid;
    bit [26:0] va;
    longint    not_before;
  } mnt_req_t;

  typedef struct {
    longint    at;
    int        walker;
    bit [31:0] bits;
  } replay_event_t;

  lookup_req_t   lookup_queue [4][$];
  outstanding_t  outstanding [4][$];
  response_t     responses [4][$];
  fill_req_t     fill_queue [$];
  bit            fill_presented = 0;
  bit            fill_hold = 0;
  longint        fill_accepted_at [int];
  mnt_req_t      mnt_queue [$];
  longint        mnt_accepts [$];
  longint        mnt_dones [$];
  replay_event_t replay_events [$];
  int            directed_use [4][32];
  int            all_ones_pulses = 0;
  int            mnt_done_pulses = 0;
  int            next_directed_slot [4];
  int            next_tag = 0;

  // AUTONOMOUS WALKERS
  localparam int MODE_OFF = 0;
  localparam int MODE_WORKLOAD = 1;
  localparam int MODE_PEAK = 2;
  localparam int MODE_RANDOM = 3;

  typedef struct {
    bit        busy;
    bit        accepted;
    bit        waiting;
    bit        abandoned;
    bit        reading;
    longint    read_done;
    int        next_level;
    int        have;
    int        fills_pending;
    bit [1:0]  want;
    bit [26:0] va;
    bit [15:0] asid;
    bit [15:0] vmid;
    bit        global_entry;
    bit        hot;
    bit [35:0] ptr [3];
  } slot_t;

  slot_t     slots [4][32];
  int        mode = MODE_OFF;
  bit        walkers_on = 0;
  int        read_cycles = 20;
  int        next_slot_scan [4];
  int        random_mnt_period = 0;

  // workload address sets
  bit [15:0] workload_asid [4];
  bit [8:0]  workload_region [4];              // first of the ASID's two 512 GB regions
  bit [8:0]  hot_gigabyte [4];                 // 1 GB index of the ASID's hot set
  bit [26:0] peak_va [4][16];
  bit [26:0] pool_va [48];
  bit [15:0] pool_asid [4];
  bit [15:0] pool_vmid [2];
  bit [8:0]  global_l0;

  // measurement
  bit        ready_was_high = 0;
  longint    ready_low_from = 0;
  longint    ready_low_span = -1;
  bit        measuring = 0;
  longint    measure_lookups = 0;
  longint    measure_responses = 0;
  longint    measure_hits = 0;
  longint    measure_l2_hits = 0;
  longint    measure_fills = 0;
  longint    measure_bank_fills = 0;
  longint    measure_cycles = 0;
  longint    measure_stalls = 0;
  longint    measure_fill_offered = 0;
  longint    measure_fill_held = 0;
  longint    measure_fill_wait = 0;
  longint    measure_walks_busy = 0;
  longint    measure_hot_responses = 0;
  longint    measure_hot_misses = 0;
  int        measure_max_latency = 0;
  int        measure_min_latency = 1000;

  initial begin
    for (int w = 0; w < 4; w++) begin
      next_directed_slot[w] = 0;
      next_slot_scan[w] = 0;
      for (int s = 0; s < 32; s++) begin
        directed_use[w][s] = 0;
        slots[w][s].busy = 0;
        slots[w][s].accepted = 0;
        slots[w][s].waiting = 0;
        slots[w][s].abandoned = 0;
        slots[w][s].reading = 0;
        slots[w][s].fills_pending = 0;
      end
    end
  end

  function automatic void free_slot_if_done(int w, int s);
    if (slots[w][s].busy && !slots[w][s].waiting && !slots[w][s].reading && slots[w][s].fills_pending == 0)
      slots[w][s].busy = 0;
  endfunction

  // Removes fills of a slot that are queued but not yet on the port.
  function automatic void drop_queued_fills(int w, int s);
    fill_req_t kept [$];
    foreach (fill_queue[i]) begin
      if ((i == 0 && fill_presented) || fill_queue[i].tag >= 0 || fill_queue[i].walker != w[1:0] || fill_queue[i].walk != s[4:0])
        kept.push_back(fill_queue[i]);
      else
        slots[w][s].fills_pending--;
    end
    fill_queue = kept;
  endfunction

  function automatic void abandon_walk(int w, int s);
    if (!slots[w][s].busy)
      return;
    slots[w][s].reading = 0;
    if (slots[w][s].waiting)
      slots[w][s].abandoned = 1;
    drop_queued_fills(w, s);
    free_slot_if_done(w, s);
  endfunction

  function automatic void start_reads(int w, int s, bit hit, bit [1:0] level);
    slots[w][s].have = hit ? int'(level) : -1;
    slots[w][s].next_level = slots[w][s].have + 1;
    if (mode == MODE_PEAK) begin
      free_slot_if_done(w, s);
      return;
    end
    slots[w][s].reading = 1;
    slots[w][s].read_done = cycle + ((mode == MODE_RANDOM) ? 1 + random_below(STREAM_WALK, 8) : read_cycles);
  endfunction

  function automatic void finish_read(int w, int s);
    int level;
    level = slots[w][s].next_level;
    if (level <= 2)
      slots[w][s].ptr[level] = table_ptr(level[1:0], slots[w][s].va, slots[w][s].vmid,
                                         slots[w][s].global_entry ? 16'h0 : slots[w][s].asid, epoch);
    slots[w][s].next_level = level + 1;
    if (level < 3) begin
      slots[w][s].read_done = cycle + ((mode == MODE_RANDOM) ? 1 + random_below(STREAM_WALK, 8) : read_cycles);
      return;
    end

    // leaf read done, walk ends with its fills
    slots[w][s].reading = 0;
    for (int fill_level = slots[w][s].have + 1; fill_level <= int'(slots[w][s].want); fill_level++) begin
      fill_req_t f;
      f.walker = w[1:0];
      f.walk = s[4:0];
      f.data = make_fill(fill_level[1:0], slots[w][s].va, slots[w][s].asid, slots[w][s].vmid, slots[w][s].global_entry,
                         slots[w][s].ptr[fill_level],
                         table_attr(fill_level[1:0], slots[w][s].va, slots[w][s].vmid,
                                    slots[w][s].global_entry ? 16'h0 : slots[w][s].asid));
      f.not_before = 0;
      f.queued = cycle;
      f.tag = -1;
      fill_queue.push_back(f);
      slots[w][s].fills_pending++;
    end
    free_slot_if_done(w, s);
  endfunction

  function automatic void new_walk(int w);
    int s;
    lookup_req_t r;
    s = -1;
    for (int i = 0; i < 32; i++) begin
      int candidate;
      candidate = (next_slot_scan[w] + i) % 32;
      if (!slots[w][candidate].busy) begin
        s = candidate;
        break;
      end
    end
    if (s < 0)
      return;
    next_slot_scan[w] = (s + 1) % 32;

    slots[w][s].busy = 1;
    slots[w][s].accepted = 0;
    slots[w][s].waiting = 1;
    slots[w][s].abandoned = 0;
    slots[w][s].reading = 0;
    slots[w][s].fills_pending = 0;
    slots[w][s].global_entry = 0;
    slots[w][s].hot = 0;
    case (mode)
      MODE_WORKLOAD: begin
        slots[w][s].want = 2'd2;
        slots[w][s].vmid = VMID_WORKLOAD;
        if (random_below(STREAM_WALK, 16) != 0) begin
          // one of the 256 hot 2 MB regions, 64 consecutive ones per ASID
          int i;
          int a;
          i = random_below(STREAM_WALK, 256);
          a = i / 64;
          slots[w][s].hot = 1;
          slots[w][s].asid = workload_asid[a];
          slots[w][s].va = {workload_region[a], hot_gigabyte[a], 9'(i % 64)};
        end else begin
          // a 2 MB region uniform over the two 512 GB regions of a random ASID
          int a;
          a = random_below(STREAM_WALK, 4);
          slots[w][s].asid = workload_asid[a];
          slots[w][s].va = random_next(STREAM_WALK);
          slots[w][s].va[26:18] = workload_region[a] + 9'(random_below(STREAM_WALK, 2));
        end
      end
      MODE_PEAK: begin
        slots[w][s].want = 2'd2;
        slots[w][s].vmid = VMID_MAIN;
        slots[w][s].asid = workload_asid[0];
        slots[w][s].va = peak_va[w][random_below(STREAM_WALK, 16)];
      end
      default: begin
        int pick;
        pick = random_below(STREAM_WALK, 20);
        slots[w][s].want = (pick < 12) ? 2'd2 : (pick < 17) ? 2'd1 : 2'd0;
        slots[w][s].va = pool_va[random_below(STREAM_WALK, 48)];
        slots[w][s].va[8:0] = slots[w][s].va[8:0] ^ random_next(STREAM_WALK) & ((slots[w][s].want == 2'd2) ? 9'h0 : 9'h1ff);
        slots[w][s].asid = pool_asid[random_below(STREAM_WALK, 4)];
        slots[w][s].vmid = pool_vmid[random_below(STREAM_WALK, 8) == 0];
        slots[w][s].global_entry = slots[w][s].va[26:18] == global_l0;
      end
    endcase

    r.walk = s[4:0];
    r.level = slots[w][s].want;
    if (mode == MODE_RANDOM && slots[w][s].want == 2'd2 && random_below(STREAM_WALK, 8) == 0)
      r.level = 2'd3;
    r.va = slots[w][s].va;
    r.asid = slots[w][s].asid;
    r.vmid = slots[w][s].vmid;
    r.not_before = 0;
    r.tag = -1;
    r.after_fill = -1;
    r.after_gap = 0;
    lookup_queue[w].push_back(r);
  endfunction

  // PORT ENGINES
  // Outputs are ignored until the first core reset has been released.
  bit engine_on = 0;

  always @(posedge core_clk) if (engine_on) begin
    for (int w = 0; w < 4; w++) begin
      if (measuring && req_valid[w] && !req_ready[w])
        measure_stalls++;

      // lookup accepted in this cycle
      if (req_valid[w] && req_ready[w] && lookup_queue[w].size() > 0) begin
        outstanding_t o;
        o.req = lookup_queue[w].pop_front();
        o.accepted = cycle;
        outstanding[w].push_back(o);
        if (o.req.tag < 0)
          slots[w][o.req.walk].accepted = 1;
        if (measuring)
          measure_lookups++;
      end

      // response
      if (rsp_valid[w] && outstanding[w].size() > 0) begin
        outstanding_t o;
        response_t r;
        o = outstanding[w].pop_front();
        r.tag = o.req.tag;
        r.walk = o.req.walk;
        r.accepted = o.accepted;
        r.delivered = cycle;
        r.hit = rsp_hit[w];
        r.level = rsp_level[w];
        r.ptr = rsp_ptr[w];
        r.attr = rsp_attr[w];
        if (measuring) begin
          measure_responses++;
          if (r.hit)
            measure_hits++;
          if (r.hit && r.level == 2'd2)
            measure_l2_hits++;
          if (int'(r.delivered - r.accepted) > measure_max_latency)
            measure_max_latency = int'(r.delivered - r.accepted);
          if (int'(r.delivered - r.accepted) < measure_min_latency)
            measure_min_latency = int'(r.delivered - r.accepted);
        end
        if (r.tag >= 0) begin
          responses[w].push_back(r);
          directed_use[w][r.walk]--;
        end else begin
          int s;
          s = r.walk;
          if (measuring && slots[w][s].hot) begin
            measure_hot_responses++;
            if (!(r.hit && r.level == 2'd2))
              measure_hot_misses++;
          end
          slots[w][s].waiting = 0;
          if (slots[w][s].abandoned)
            free_slot_if_done(w, s);
          else
            start_reads(w, s, r.hit, r.level);
        end
      end

      // replays
      if (replay[w] != 32'h0) begin
        replay_events.push_back('{cycle, w, replay[w]});
        if (replay_events.size() > 256)
          void'(replay_events.pop_front());
        if (replay[w] == 32'hffff_ffff) begin
          // every walk abandoned, no response will come
          // The init's mnt_done in this cycle completes an invalidation that
          // the core reset cut short.
          if (w == 0 && !(mnt_accepts.size() > 0 && mnt_accepts[$] == cycle - 1)) begin
            if (mnt_done && mnt_dones.size() < mnt_accepts.size())
              mnt_dones.push_back(cycle);
            while (mnt_dones.size() < mnt_accepts.size())
              mnt_dones.push_back(-1);
            all_ones_pulses++;
          end
          outstanding[w].delete();
          for (int s = 0; s < 32; s++) begin
            directed_use[w][s] = 0;
            if (slots[w][s].busy && slots[w][s].accepted)
              slots[w][s].waiting = 0;
            abandon_walk(w, s);
          end
        end else begin
          for (int s = 0; s < 32; s++)
            if (replay[w][s])
              abandon_walk(w, s);
        end
      end

      // descriptor reads
      for (int s = 0; s < 32; s++)
        if (slots[w][s].busy && slots[w][s].reading && cycle >= slots[w][s].read_done)
          finish_read(w, s);
    end

    // fill accepted in this cycle
    if (fill_valid && fill_ready && fill_queue.size() > 0) begin
      fill_req_t f;
      f = fill_queue.pop_front();
      fill_presented = 0;
      if (f.tag >= 0) begin
        fill_accepted_at[f.tag] = cycle;
        directed_use[f.walker][f.walk]--;
      end else begin
        slots[f.walker][f.walk].fills_pending--;
        free_slot_if_done(f.walker, f.walk);
      end
      if (measuring) begin
        measure_fills++;
        measure_fill_wait += cycle - f.queued;
        if (f.data[2:1] != 2'd0)
          measure_bank_fills++;
      end
    end

    // invalidation
    if (mnt_valid && mnt_ready && mnt_queue.size() > 0) begin
      void'(mnt_queue.pop_front());
      mnt_accepts.push_back(cycle);
      epoch++;
    end
    // a pulse with no invalidation in progress is the model's to report
    if (mnt_done && mnt_dones.size() < mnt_accepts.size())
      mnt_dones.push_back(cycle);
    if (mnt_done)
      mnt_done_pulses++;
    if (random_mnt_period > 0 && mnt_queue.size() == 0 && mnt_accepts.size() == mnt_dones.size()
        && random_below(STREAM_MNT, random_mnt_period) == 0)
      queue_random_inval();

    // new walks
    if (walkers_on)
      for (int w = 0; w < 4; w++)
        if (lookup_queue[w].size() == 0 && !(mode == MODE_RANDOM && random_below(STREAM_WALK, 6) == 0))
          new_walk(w);

    if (measuring) begin
      measure_cycles++;
      if (fill_valid)
        measure_fill_offered++;
      if (fill_valid && !fill_ready)
        measure_fill_held++;
      for (int w = 0; w < 4; w++)
        for (int s = 0; s < 32; s++)
          if (slots[w][s].busy)
            measure_walks_busy++;
    end

    // span of low walker readies, for the BIST figure
    if (!req_ready[0] && ready_was_high)
      ready_low_from = cycle;
    if (req_ready[0] && !ready_was_high)
      ready_low_span = cycle - ready_low_from;
    ready_was_high = req_ready[0];

    // drive the ports for the next cycle
    for (int w = 0; w < 4; w++) begin
      if (lookup_queue[w].size() > 0 && lookup_queue[w][0].not_before <= cycle + 1
          && (lookup_queue[w][0].after_fill < 0 || (fill_accepted_at.exists(lookup_queue[w][0].after_fill)
              && fill_accepted_at[lookup_queue[w][0].after_fill] + lookup_queue[w][0].after_gap <= cycle + 1))) begin
        req_valid[w] <= 1'b1;
        req_va[w] <= lookup_queue[w][0].va;
        req_level[w] <= lookup_queue[w][0].level;
        req_asid[w] <= lookup_queue[w][0].asid;
        req_vmid[w] <= lookup_queue[w][0].vmid;
        req_walk[w] <= lookup_queue[w][0].walk;
      end else begin
        req_valid[w] <= 1'b0;
      end
    end
    if (fill_queue.size() > 0 && (fill_presented || (fill_queue[0].not_before <= cycle + 1 && !fill_hold))) begin
      fill_valid <= 1'b1;
      fill_data <= fill_queue[0].data;
      fill_walker <= fill_queue[0].walker;
      fill_walk <= fill_queue[0].walk;
      fill_presented = 1;
    end else begin
      fill_valid <= 1'b0;
      fill_presented = 0;
    end
    if (mnt_queue.size() > 0 && mnt_queue[0].not_before <= cycle + 1) begin
      mnt_valid <= 1'b1;
      mnt_op <= mnt_queue[0].op;
      mnt_vmid <= mnt_queue[0].vmid;
      mnt_asid <= mnt_queue[0].asid;
      mnt_va <= mnt_queue[0].va;
    end else begin
      mnt_valid <= 1'b0;
    end
  end

  function automatic void queue_random_inval();
    mnt_req_t m;
    m.op = random_below(STREAM_MNT, 4);
    if (m.op == 2'd3 && random_below(STREAM_MNT, 3) != 0)
      m.op = 2'd2;
    m.vmid = pool_vmid[random_below(STREAM_MNT, 4) == 0];
    m.asid = pool_asid[random_below(STREAM_MNT, 4)];
    m.va = pool_va[random_below(STREAM_MNT, 48)] ^ (random_next(STREAM_MNT) & 27'h1ff);
    m.not_before = 0;
    mnt_queue.push_back(m);
  endfunction

  // DIRECTED OPERATIONS
  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  function automatic int take_slot(int w);
    for (int i = 0; i < 32; i++) begin
      int s;
      s = (next_directed_slot[w] + i) % 32;
      if (directed_use[w][s] == 0 && !slots[w][s].busy) begin
        next_directed_slot[w] = (s + 1) % 32;
        return s;
      end
    end
    bench_error("no free walk slot for a directed lookup");
    return 0;
  endfunction

  function automatic int queue_lookup(int w, int slot, bit [1:0] level, bit [26:0] va, bit [15:0] asid, bit [15:0] vmid, longint at);
    lookup_req_t r;
    r.walk = slot[4:0];
    r.level = level;
    r.va = va;
    r.asid = asid;
    r.vmid = vmid;
    r.not_before = at;
    r.tag = next_tag;
    r.after_fill = -1;
    r.after_gap = 0;
    next_tag++;
    directed_use[w][slot]++;
    lookup_queue[w].push_back(r);
    return r.tag;
  endfunction

  function automatic int queue_fill(int w, int slot, bit [127:0] data, longint at);
    fill_req_t f;
    f.walker = w[1:0];
    f.walk = slot[4:0];
    f.data = data;
    f.not_before = at;
    f.queued = cycle;
    f.tag = next_tag;
    next_tag++;
    directed_use[w][slot]++;
    fill_queue.push_back(f);
    return f.tag;
  endfunction

  function automatic void queue_inval(bit [1:0] op, bit [15:0] vmid, bit [15:0] asid, bit [26:0] va, longint at);
    mnt_req_t m;
    m.op = op;
    m.vmid = vmid;
    m.asid = asid;
    m.va = va;
    m.not_before = at;
    mnt_queue.push_back(m);
  endfunction

  task automatic wait_response(int w, int tag, output response_t r);
    longint deadline;
    deadline = cycle + 3000;
    forever begin
      foreach (responses[w][i])
        if (responses[w][i].tag == tag) begin
          r = responses[w][i];
          responses[w].delete(i);
          return;
        end
      if (cycle > deadline) begin
        bench_error($sformatf("walker %0d: no response for lookup %0d", w, tag));
        r.hit = 0;
        r.tag = -1;
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_fill_accepted(int tag, output longint at);
    longint deadline;
    deadline = cycle + 3000;
    while (!fill_accepted_at.exists(tag)) begin
      if (cycle > deadline) begin
        bench_error("fill not accepted within 3000 cycles");
        at = -1;
        return;
      end
      @(posedge core_clk);
    end
    at = fill_accepted_at[tag];
  endtask

  task automatic lookup(int w, bit [1:0] level, bit [26:0] va, bit [15:0] asid, bit [15:0] vmid, output response_t r);
    int tag;
    tag = queue_lookup(w, take_slot(w), level, va, asid, vmid, 0);
    wait_response(w, tag, r);
  endtask

  task automatic expect_lookup(int w, bit [1:0] level, bit [26:0] va, bit [15:0] asid, bit [15:0] vmid,
                               bit hit, bit [1:0] hit_level, bit [35:0] ptr, string what);
    response_t r;
    lookup(w, level, va, asid, vmid, r);
    if (r.hit != hit || (hit && (r.level != hit_level || r.ptr != ptr)))
      bench_error($sformatf("%s: walker %0d level-%0d lookup of va %h asid %h vmid %h gave hit %0d level %0d ptr %h, expected hit %0d level %0d ptr %h",
                            what, w, level, {va, 21'h0}, asid, vmid, r.hit, r.level, r.ptr, hit, hit_level, ptr));
  endtask

  // A walk of one slot: lookup, then fills of the given entries on that slot.
  task automatic walk_and_fill(int w, bit [1:0] level, bit [26:0] va, bit [15:0] asid, bit [15:0] vmid,
                               bit [127:0] entries [$], output longint accepted_last);
    response_t r;
    int slot;
    int tags [$];
    slot = take_slot(w);
    wait_response(w, queue_lookup(w, slot, level, va, asid, vmid, 0), r);
    foreach (entries[i])
      tags.push_back(queue_fill(w, slot, entries[i], 0));
    foreach (tags[i])
      wait_fill_accepted(tags[i], accepted_last);
  endtask

  task automatic fill_entry(int w, bit [1:0] level, bit [26:0] va, bit [15:0] asid, bit [15:0] vmid, bit shared,
                            bit [35:0] ptr, bit [4:0] attr);
    bit [127:0] entries [$];
    longint at;
    entries.push_back(make_fill(level, va, asid, vmid, shared, ptr, attr));
    walk_and_fill(w, level, va, asid, vmid, entries, at);
  endtask

  task automatic invalidate(bit [1:0] op, bit [15:0] vmid, bit [15:0] asid, bit [26:0] va, output int done_cycles);
    int accepts;
    longint deadline;
    accepts = mnt_accepts.size();
    queue_inval(op, vmid, asid, va, 0);
    deadline = cycle + 3000;
    while (mnt_dones.size() <= accepts || mnt_accepts.size() <= accepts) begin
      if (cycle > deadline) begin
        bench_error("invalidation not done within 3000 cycles");
        done_cycles = 9999;
        return;
      end
      @(posedge core_clk);
    end
    done_cycles = int'(mnt_dones[accepts] - mnt_accepts[accepts]);
  endtask

  task automatic wait_readies(int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while (!(req_ready[0] && req_ready[1] && req_ready[2] && req_ready[3] && fill_ready && mnt_ready)) begin
      if (cycle > deadline) begin
        bench_error($sformatf("readies not high within %0d cycles %s", limit, what));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_idle();
    longint deadline;
    deadline = cycle + 20000;
    forever begin
      bit busy;
      busy = fill_queue.size() > 0 || mnt_queue.size() > 0 || mnt_accepts.size() != mnt_dones.size();
      for (int w = 0; w < 4; w++) begin
        busy = busy || lookup_queue[w].size() > 0 || outstanding[w].size() > 0;
        for (int s = 0; s < 32; s++)
          busy = busy || slots[w][s].busy;
      end
      if (!busy)
        break;
      if (cycle > deadline) begin
        bench_error("bench did not drain within 20000 cycles");
        $display("fills queued %0d, invalidations queued %0d, accepted %0d, done %0d",
                 fill_queue.size(), mnt_queue.size(), mnt_accepts.size(), mnt_dones.size());
        for (int w = 0; w < 4; w++)
          for (int s = 0; s < 32; s++)
            if (slots[w][s].busy)
              $display("walker %0d slot %0d busy: accepted %0d waiting %0d reading %0d fills %0d", w, s,
                       slots[w][s].accepted, slots[w][s].waiting, slots[w][s].reading, slots[w][s].fills_pending);
        break;
      end
      @(posedge core_clk);
    end
    wait_cycles(FILL_WINDOW);
  endtask

  task automatic stop_walkers();
    walkers_on = 0;
    random_mnt_period = 0;
    wait_idle();
    mode = MODE_OFF;
  endtask

  // RESETS
  task automatic pulse_core_reset(int core_cycles);
    @(posedge core_clk);
    #(core_period * (0.1 + 0.8 * random_below(STREAM_TEST, 1000) / 1000.0));
    core_rst_n = 1'b0;
    #(core_period * core_cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ahb_reset(int ahb_cycles);
    @(posedge ahb_clk);
    #(ahb_period * (0.1 + 0.8 * random_below(STREAM_TEST, 1000) / 1000.0));
    ahb_rst_n = 1'b0;
    #(ahb_period * ahb_cycles);
    ahb_rst_n = 1'b1;
  endtask

  task automatic initial_reset();
    core_rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    trst_n = 1'b0;
    #(tck_period * 2.3);
    trst_n = 1'b1;
    #(core_period * 3.4);
    core_rst_n = 1'b1;
    engine_on = 1;
    #(ahb_period * 1.7);
    ahb_rst_n = 1'b1;
    wait_readies(1000, "after the first reset");
  endtask

  // AHB MASTER
  // A clocked master takes transfers from a queue. A transfer marked
  // pipelined has its address phase during the data phase of the one ahead.
  // The master is not reset by ahb_rst_n, so it can present transfers to a
  // slave in reset. A transfer with at_release set has its address phase in
  // that cycle after the release of ahb_rst_n (1 is the first). Its timing
  // counts from the first cycle of the reset, which must then be exactly
  // RESET_CYCLES long.
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit        pipelined;
    int        at_release;
    int        id;
  } ahb_cmd_t;

  typedef struct {
    bit [31:0] rdata;
    bit        error;
    longint    finished;  // core cycle of the last data phase cycle
  } ahb_result_t;

  ahb_cmd_t    ahb_queue [$];
  ahb_result_t ahb_results [int];
  ahb_cmd_t    ahb_address_cmd;
  ahb_cmd_t    ahb_data_cmd;
  bit          ahb_in_address = 0;
  bit          ahb_in_data = 0;
  int          ahb_next_id = 0;
  bit          ahb_address_driven = 0;
  longint      ahb_address_cycle = -1;
  int          ahb_release_count = 0;
  int          ahb_reset_count = 0;
  longint      ahb_last_finished = -1;
  localparam int RESET_CYCLES = 4;

  function automatic void ahb_drive_address(ahb_cmd_t c);
    ahb_address_cmd = c;
    ahb_in_address = 1;
    ahb_address_driven = 1;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= c.address;
    ahb_hwrite <= c.write;
    ahb_hsize <= c.size;
    if (c.write)
      ahb_hwdata <= c.wdata;
  endfunction

  function automatic void ahb_finish(ahb_cmd_t c, bit [31:0] rdata, bit error);
    ahb_result_t r;
    r.rdata = rdata;
    r.error = error;
    r.finished = cycle;
    ahb_results[c.id] = r;
  endfunction

  always @(posedge ahb_clk) begin
    bit address_taken;
    bit timed_ok;

    // cycles since the reset began and since its release
    if (!ahb_rst_n) begin
      if (ahb_release_count > 0)
        ahb_reset_count = 0;
      ahb_release_count = 0;
    end else if (ahb_release_count < 1000) begin
      ahb_release_count++;
    end
    if (ahb_reset_count < 1000)
      ahb_reset_count++;

    address_taken = ahb_in_address && ahb_hready;

    // data phase ends
    if (ahb_in_data && ahb_hreadyout) begin
      ahb_finish(ahb_data_cmd, ahb_hrdata, ahb_hresp);
      ahb_in_data = 0;
    end

    // address phase taken, its data phase starts
    if (address_taken) begin
      if (ahb_address_cmd.at_release > 0 && ahb_release_count != ahb_address_cmd.at_release)
        bench_error($sformatf("AHB address phase %0d cycles after the AHB reset, planned %0d",
                              ahb_release_count, ahb_address_cmd.at_release));
      ahb_data_cmd = ahb_address_cmd;
      ahb_in_data = 1;
      ahb_in_address = 0;
      ahb_address_cycle = cycle;
      if (ahb_address_cmd.write)
        ahb_hwdata <= ahb_address_cmd.wdata;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end

    // next address phase
    timed_ok = 1;
    if (ahb_queue.size() > 0 && ahb_queue[0].at_release > 0)
      timed_ok = ahb_reset_count + 1 == RESET_CYCLES + ahb_queue[0].at_release;
    if (!ahb_in_address && ahb_queue.size() > 0 && timed_ok && (!ahb_in_data || (address_taken && ahb_queue[0].pipelined)))
      ahb_drive_address(ahb_queue.pop_front());
  end

  function automatic int ahb_queue_transfer(bit write, bit [11:0] address, bit [2:0] size, bit [31:0] wdata, bit pipelined,
                                            int at_release = 0);
    ahb_cmd_t c;
    c.write = write;
    c.address = address;
    c.size = size;
    c.wdata = wdata;
    c.pipelined = pipelined;
    c.at_release = at_release;
    c.id = ahb_next_id;
    ahb_next_id++;
    ahb_queue.push_back(c);
    return c.id;
  endfunction

  task automatic ahb_wait(int id, output bit [31:0] rdata, output bit error);
    int waited;
    waited = 0;
    while (!ahb_results.exists(id)) begin
      if (waited == 2000) begin
        bench_error("AHB transfer not completed within 2000 AHB cycles");
        rdata = 0;
        error = 1;
        return;
      end
      waited++;
      @(posedge ahb_clk);
    end
    rdata = ahb_results[id].rdata;
    error = ahb_results[id].error;
    ahb_last_finished = ahb_results[id].finished;
    ahb_results.delete(id);
  endtask

  task automatic ahb_transfer(bit write, bit [11:0] address, bit [2:0] size, bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error);
    ahb_wait(ahb_queue_transfer(write, address, size, wdata, 1'b0), rdata, error);
  endtask

  // A write and a read of the same address back to back.
  task automatic ahb_pair(bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata, output bit error);
    int write_id;
    int read_id;
    bit [31:0] unused;
    bit write_error;
    write_id = ahb_queue_transfer(1'b1, address, 3'd2, wdata, 1'b0);
    read_id = ahb_queue_transfer(1'b0, address, 3'd2, 32'h0, 1'b1);
    ahb_wait(write_id, unused, write_error);
    ahb_wait(read_id, rdata, error);
    error = error | write_error;
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    ahb_transfer(1'b1, address, 3'd2, data, rdata, error);
    if (error)
      bench_error($sformatf("AHB write to %h answered ERROR", address));
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 3'd2, 32'h0, data, error);
    if (error)
      bench_error($sformatf("AHB read of %h answered ERROR", address));
  endtask

  function automatic bit [7:0] hint_index(bit [15:0] vmid, bit [15:0] asid);
    return asid[7:0] ^ asid[15:8] ^ vmid[7:0] ^ vmid[15:8];
  endfunction

  function automatic bit [31:0] hint_word(bit [15:0] vmid, bit [15:0] asid, bit [2:0] levels);
    return {4'h0, levels, 1'b1, vmid, asid[15:8]};
  endfunction

  bit ahb_background_on = 0;

  task automatic ahb_background();
    while (ahb_background_on) begin
      bit [31:0] data;
      bit error;
      int pick;
      pick = random_below(STREAM_AHB, 40);
      if (!ahb_rst_n) begin
        @(posedge ahb_clk);
        continue;
      end
      if (pick < 1) begin
        bit [15:0] vmid;
        bit [15:0] asid;
        vmid = pool_vmid[random_below(STREAM_AHB, 2)];
        asid = pool_asid[random_below(STREAM_AHB, 4)];
        // no fill in flight while a hint word changes
        fill_hold = 1;
        while (fill_presented)
          @(posedge ahb_clk);
        repeat (FILL_WINDOW) @(posedge core_clk);
        ahb_transfer(1'b1, {2'b00, hint_index(vmid, asid), 2'b00}, 3'd2,
                     hint_word(vmid, asid, random_next(STREAM_AHB)), data, error);
        fill_hold = 0;
      end else if (pick < 12) begin
        ahb_transfer(1'b0, 12'(4 * random_below(STREAM_AHB, 256)), 3'd2, 32'h0, data, error);
      end else if (pick < 18) begin
        ahb_transfer(1'b0, 12'h400 + 4 * random_below(STREAM_AHB, 4), 3'd2, 32'h0, data, error);
      end else if (pick < 20) begin
        // a narrow size, or a word at an unaligned address
        if (pick == 18)
          ahb_transfer(random_below(STREAM_AHB, 2), {random_next(STREAM_AHB), 2'b00}, random_below(STREAM_AHB, 2), 32'h0, data, error);
        else
          ahb_transfer(random_below(STREAM_AHB, 2), 12'(random_next(STREAM_AHB)) | 12'(1 + random_below(STREAM_AHB, 3)), 3'd2,
                       32'h0, data, error);
      end else begin
        repeat (5 + random_below(STREAM_AHB, 40)) @(posedge ahb_clk);
      end
    end
  endtask

  // TAP MASTER
  task automatic tap_step(bit mode_select, bit data_in, output bit data_out);
    @(negedge tck);
    tms <= mode_select;
    tdi <= data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle(int n);
    bit unused;
    repeat (n) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_logic_reset();
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle to Run-Test/Idle through a DR or IR scan.
  task automatic tap_scan(bit instruction, int length, bit [63:0] data_in, output bit [63:0] data_out);
    bit bit_out;
    data_out = 0;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // As tap_scan, with a pause after bit pause_at and another after the last
  // bit: Exit1, Pause for two cycles, Exit2, then Shift or Update.
  task automatic tap_scan_paused(bit instruction, int length, int pause_at, bit [63:0] data_in, output bit [63:0] data_out);
    bit bit_out;
    data_out = 0;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == pause_at || i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == pause_at || i == length - 1) begin
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(i == length - 1, 1'b0, bit_out);
      end
    end
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_instruction(bit [3:0] code);
    bit [63:0] captured;
    tap_scan(1'b1, 4, {60'h0, code}, captured);
    if (captured[1:0] != 2'b01)
      bench_error($sformatf("IR capture %b, IEEE 1149.1 asks 01 in its two low bits", captured[3:0]));
  endtask

  task automatic tap_data(int length, bit [63:0] data_in, output bit [63:0] data_out);
    tap_scan(1'b0, length, data_in, data_out);
  endtask

  task automatic check_idcode(string when);
    bit [63:0] id;
    tap_data(32, 64'h0, id);
    if (id[31:0] != 32'h0B5C_1001)
      bench_error($sformatf("IDCODE %h %s", id[31:0], when));
  endtask

  // FIGURES AND END
  real figure_lookups = -1.0;
  real figure_lookups_worst = -1.0;
  longint figure_power_from = -1;
  longint figure_power_to = -1;
  real figure_peak = -1.0;
  int  figure_hit_latency = -1;
  int  figure_replay_latency = -1;
  int  figure_invalidate = -1;
  int  figure_mbist = -1;

  task automatic finish_run();
    int total;
    scoreboard.report();
    if (figure_lookups >= 0.0)
      $display("FIGURE lookups_per_cycle %0.3f", figure_lookups);
    if (figure_lookups_worst >= 0.0)
      $display("FIGURE lookups_per_cycle_worst_draw %0.3f", figure_lookups_worst);
    if (figure_power_from >= 0) begin
      $display("FIGURE workload_power_from_ns %0d", figure_power_from);
      $display("FIGURE workload_power_to_ns %0d", figure_power_to);
    end
    if (figure_peak >= 0.0)
      $display("FIGURE peak_lookups_per_cycle %0.3f", figure_peak);
    if (figure_hit_latency >= 0)
      $display("FIGURE hit_latency_cycles %0d", figure_hit_latency);
    if (figure_replay_latency >= 0)
      $display("FIGURE replay_latency_cycles %0d", figure_replay_latency);
    if (figure_invalidate >= 0)
      $display("FIGURE invalidate_cycles %0d", figure_invalidate);
    if (figure_mbist >= 0)
      $display("FIGURE mbist_cycles %0d", figure_mbist);
    $display("FIGURE cycles %0d", cycle);
    total = bench_errors + model_errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d bench errors, %0d model errors)", bench_errors, model_errors);
    $finish;
  endtask

  // The workload's draws run longer than every other test.
  initial begin
    #(1.0);
    #((test_name == "workload") ? 800000.0 : 250000.0);
    bench_error("watchdog: run too long");
    finish_run();
  end

  // ADDRESS SETS
  task automatic build_address_sets();
    // the workload draws its regions for each window
    for (int a = 0; a < 4; a++)
      workload_asid[a] = 16'h0100 + 16'h0011 * a;
    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 16; i++) begin
        bit [2:0] bank;
        bit [5:0] row;
        bank = 2 * w + (i % 2);
        row = 8 * w + i / 2;
        peak_va[w][i] = va_in_bank(bank, row, 9'h0A3, 9'h15C);
      end
    // Even seeds draw from a narrow pool, so more entries stay certain. The
    // identifiers come from the seed, so that every bit of them is set in
    // some run.
    for (int i = 0; i < 4; i++) begin
      longint unsigned h;
      h = mix(longint'(seed) * 8 + i);
      pool_asid[i] = (i == 0) ? 16'h0 : (seed % 2 == 0 && i >= 2) ? pool_asid[i % 2] : h[15:0];
    end
    pool_vmid[0] = VMID_MAIN;
    begin
      longint unsigned h;
      h = mix(longint'(seed) + 64'h77);
      pool_vmid[1] = (seed % 2 == 0) ? VMID_MAIN : h[31:16];
    end
    // three private 512 GB regions and five 1 GB regions in each, all from the seed
    global_l0 = 9'h1F0;
    begin
      bit [8:0] region_base;
      bit [8:0] gigabyte_base;
      longint unsigned h;
      h = mix(longint'(seed) + 64'h200);
      region_base = h[8:0];
      if (region_base > 9'h1E0)
        region_base = region_base ^ 9'h100;
      gigabyte_base = h[40:32];
      for (int i = 0; i < 48; i++) begin
        int distinct;
        distinct = (seed % 2 == 0) ? i % 12 : i;
        pool_va[i][26:18] = (distinct % 6 == 5) ? global_l0 : region_base + 9'(distinct % 3);
        pool_va[i][17:9] = gigabyte_base + 9'(mix(distinct + 64 * seed) % 5);
        pool_va[i][8:0] = mix(distinct + 1000 * seed) % 64;
      end
    end
  endtask

  // TESTS
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int i = 0; i < 4; i++)
      random_state[i] = mix(64'h1234_5678_9abc_def1 + longint'(seed) * 64'h10001 + i) | 64'h1;
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    build_address_sets();
    initial_reset();

    case (test_name)
      "workload": test_workload();
      "peak":     test_peak();
      "inval":    test_inval();
      "fills":    test_fills();
      "mbist":    test_mbist();
      "bist_defects": test_bist_defects();
      "bist_note": test_bist_note();
      "ahb":      test_ahb();
      "resets":   test_resets();
      "random":   test_random();
      default:    bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // WORKLOAD
  // Each draw places the regions and hot sets of the four ASIDs at random from
  // the seed, starts from an empty cache and measures its own window after the
  // warm-up.
  localparam int WORKLOAD_DRAWS = 128;
  localparam int WORKLOAD_WARM_UP = 2000;
  localparam int WORKLOAD_WINDOW = 2000;

  function automatic void draw_workload_bases(int draw);
    for (int a = 0; a < 4; a++) begin
      longint unsigned h;
      h = mix(64'h3c6e_f372_0000_0000 + longint'(seed) * 1024 + longint'(draw) * 4 + a);
      workload_region[a] = h[8:0];
      hot_gigabyte[a] = h[40:32];
    end
  endfunction

  // Rows of the 512 in all banks that hold two hot level-2 entries, and
  // three or more. A row holds two ways.
  function automatic void hot_rows(output int two, output int more);
    int count [512];
    foreach (count[i])
      count[i] = 0;
    for (int a = 0; a < 4; a++)
      for (int i = 0; i < 64; i++)
        count[bank_hash(2'd2, {workload_region[a], hot_gigabyte[a], 9'(i)})]++;
    two = 0;
    more = 0;
    foreach (count[i]) begin
      if (count[i] == 2)
        two++;
      if (count[i] > 2)
        more++;
    end
  endfunction

  task automatic test_workload();
    real    figures [WORKLOAD_DRAWS];
    longint from_ns [WORKLOAD_DRAWS];
    longint to_ns [WORKLOAD_DRAWS];
    real    sum;
    int     worst;
    int     typical;
    int     done_cycles;
    sum = 0.0;
    worst = 0;
    typical = 0;
    read_cycles = 20;

    for (int d = 0; d < WORKLOAD_DRAWS; d++) begin
      longint lookups;
      longint responses;
      longint l2_hits;
      longint hot_responses;
      longint hot_misses;
      longint fills;
      longint bank_fills;
      longint offered;
      longint held;
      longint wait_sum;
      longint stalls;
      longint walks_busy;
      int     two_hot;
      int     more_hot;

      // bases and the rows that their hot sets share
      draw_workload_bases(d);
      hot_rows(two_hot, more_hot);

      invalidate(2'd3, 16'h0, 16'h0, 27'h0, done_cycles);
      mode = MODE_WORKLOAD;
      walkers_on = 1;
      wait_cycles(WORKLOAD_WARM_UP);

      // window
      lookups = measure_lookups;
      responses = measure_responses;
      l2_hits = measure_l2_hits;
      hot_responses = measure_hot_responses;
      hot_misses = measure_hot_misses;
      fills = measure_fills;
      bank_fills = measure_bank_fills;
      offered = measure_fill_offered;
      held = measure_fill_held;
      wait_sum = measure_fill_wait;
      stalls = measure_stalls;
      walks_busy = measure_walks_busy;
      measuring = 1;
      from_ns[d] = longint'($realtime);
      wait_cycles(WORKLOAD_WINDOW);
      measuring = 0;
      to_ns[d] = longint'($realtime);
      stop_walkers();

      lookups = measure_lookups - lookups;
      responses = measure_responses - responses;
      figures[d] = real'(lookups) / real'(WORKLOAD_WINDOW);
      sum += figures[d];
      if (figures[d] < figures[worst])
        worst = d;
      $display("workload draw %0d: regions %h %h %h %h, hot 1 GB %h %h %h %h, rows with two hot entries %0d, with three or more %0d",
               d, workload_region[0], workload_region[1], workload_region[2], workload_region[3],
               hot_gigabyte[0], hot_gigabyte[1], hot_gigabyte[2], hot_gigabyte[3], two_hot, more_hot);
      $display("workload draw %0d: lookups per cycle %0.3f, level-2 hits %0.3f, hot misses %0.3f, bank fills %0.3f per lookup %0.3f per cycle, fill port offered %0.3f held %0.3f wait %0.1f, ready low %0.3f, walks %0.1f",
               d, figures[d], real'(measure_l2_hits - l2_hits) / real'(responses),
               real'(measure_hot_misses - hot_misses) / real'(measure_hot_responses - hot_responses),
               real'(measure_bank_fills - bank_fills) / real'(lookups),
               real'(measure_bank_fills - bank_fills) / real'(WORKLOAD_WINDOW),
               real'(measure_fill_offered - offered) / real'(WORKLOAD_WINDOW),
               real'(measure_fill_held - held) / real'(WORKLOAD_WINDOW),
               real'(measure_fill_wait - wait_sum) / real'(measure_fills - fills),
               real'(measure_stalls - stalls) / real'(4 * WORKLOAD_WINDOW),
               real'(measure_walks_busy - walks_busy) / real'(WORKLOAD_WINDOW));
    end

    // Power takes the window of the draw nearest the average.
    figure_lookups = sum / WORKLOAD_DRAWS;
    figure_lookups_worst = figures[worst];
    for (int d = 0; d < WORKLOAD_DRAWS; d++)
      if ((figures[d] - figure_lookups) ** 2 < (figures[typical] - figure_lookups) ** 2)
        typical = d;
    figure_power_from = from_ns[typical];
    figure_power_to = to_ns[typical];
    $display("workload %0d draws of %0d cycles, worst draw %0d, power window from draw %0d, %0d ns to %0d ns",
             WORKLOAD_DRAWS, WORKLOAD_WINDOW, worst, typical, from_ns[typical], to_ns[typical]);
    $display("workload lookups %0d in %0d cycles", measure_lookups, measure_cycles);
    $display("workload hit rate %0.3f (level 2 %0.3f), hot misses %0.3f", real'(measure_hits) / real'(measure_responses),
             real'(measure_l2_hits) / real'(measure_responses), real'(measure_hot_misses) / real'(measure_hot_responses));
    $display("workload fills per lookup %0.3f (bank fills %0.3f), per cycle %0.3f (bank fills %0.3f)",
             real'(measure_fills) / real'(measure_lookups), real'(measure_bank_fills) / real'(measure_lookups),
             real'(measure_fills) / real'(measure_cycles), real'(measure_bank_fills) / real'(measure_cycles));
    $display("workload lookups held by a low ready %0.3f per walker cycle", real'(measure_stalls) / real'(4 * measure_cycles));
    $display("workload fill port offered in %0.3f of cycles, held by a low fill_ready in %0.3f, fill wait %0.1f cycles",
             real'(measure_fill_offered) / real'(measure_cycles), real'(measure_fill_held) / real'(measure_cycles),
             real'(measure_fill_wait) / real'(measure_fills));
    $display("workload walks in flight %0.1f of 128", real'(measure_walks_busy) / real'(measure_cycles));
    if (figure_lookups < 2.5)
      bench_error($sformatf("sustained lookups per cycle %0.3f below 2.5", figure_lookups));
  endtask

  // PEAK
  task automatic test_peak();
    response_t r;
    int latency;
    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 16; i++)
        fill_entry(w, 2'd2, peak_va[w][i], workload_asid[0], VMID_MAIN, 1'b0,
                   table_ptr(2'd2, peak_va[w][i], VMID_MAIN, workload_asid[0], epoch),
                   table_attr(2'd2, peak_va[w][i], VMID_MAIN, workload_asid[0]));
    wait_cycles(FILL_WINDOW);

    // one hit alone
    lookup(1, 2'd2, peak_va[1][3], workload_asid[0], VMID_MAIN, r);
    latency = int'(r.delivered - r.accepted);
    if (!r.hit)
      bench_error("peak: single lookup of a filled entry missed");
    $display("single hit latency %0d cycles", latency);

    mode = MODE_PEAK;
    walkers_on = 1;
    wait_cycles(50);
    measure_max_latency = 0;
    measuring = 1;
    wait_cycles(1000);
    measuring = 0;
    stop_walkers();
    figure_peak = real'(measure_lookups) / real'(measure_cycles);
    figure_hit_latency = (latency > measure_max_latency) ? latency : measure_max_latency;
    $display("peak lookups %0d in %0d cycles, hits %0d of %0d, latency %0d to %0d cycles", measure_lookups, measure_cycles,
             measure_hits, measure_responses, measure_min_latency, measure_max_latency);
    if (measure_hits != measure_responses)
      bench_error("peak: a lookup of a filled entry missed");
    if (figure_peak < 4.0)
      bench_error($sformatf("peak lookups per cycle %0.3f below 4.0", figure_peak));
    if (figure_hit_latency > 6)
      bench_error($sformatf("conflict-free hit latency %0d above 6", figure_hit_latency));
  endtask

  // INVALIDATION
  function automatic int replay_latency(int w, int s, longint t);
    foreach (replay_events[i])
      if (replay_events[i].walker == w && replay_events[i].bits[s] && replay_events[i].at > t)
        return int'(replay_events[i].at - t);
    return 99;
  endfunction

  task automatic note_replay_latency(int w, int s, longint t, string what);
    int latency;
    latency = replay_latency(w, s, t);
    if (latency > figure_replay_latency)
      figure_replay_latency = latency;
    if (latency != 1)
      bench_error($sformatf("%s: replay of walker %0d walk %0d came %0d cycles after acceptance", what, w, s, latency));
  endtask

  task automatic test_inval();
    bit [15:0] asid_a;
    bit [15:0] asid_b;
    bit [26:0] va [4];
    int done_cycles;
    response_t r;
    asid_a = 16'h0201;
    asid_b = 16'h0302;
    for (int i = 0; i < 4; i++)
      va[i] = {9'h011 + i[8:0], 9'h022 + 9'h031 * i[8:0], 9'h0F0 + 9'h017 * i[8:0]};

    // each kind, with replays measured and the sweep timed with walkers idle
    for (int op = 0; op < 4; op++) begin
      int slot_hit;
      bit [26:0] target;
      fill_all_kinds(va, asid_a, asid_b);
      target = va[1] ^ 27'h00013;
      // a walk that used the level-1 pointer of ASID A, which every kind below removes
      slot_hit = take_slot(2);
      wait_response(2, queue_lookup(2, slot_hit, 2'd1, va[1], asid_a, VMID_MAIN, 0), r);
      if (!r.hit || r.level != 2'd1)
        bench_error("inval: walk did not hit the filled level-1 entry");
      wait_cycles(3);
      invalidate(op[1:0], VMID_MAIN, asid_a, target, done_cycles);
      note_replay_latency(2, slot_hit, mnt_accepts[$], $sformatf("invalidation kind %0d", op));
      $display("invalidation kind %0d done %0d cycles after acceptance", op, done_cycles);
      if (op <= 1 && done_cycles > figure_invalidate)
        figure_invalidate = done_cycles;
      if (done_cycles > 136)
        bench_error($sformatf("invalidation kind %0d took %0d cycles", op, done_cycles));
      check_after_kind(op, va, asid_a, asid_b);
      invalidate(2'd3, 16'h0, 16'h0, 27'h0, done_cycles);
    end

    test_kill_rule(va, asid_a);
    test_lookup_at_acceptance();
    test_sweep_rows();
    test_sweep_every_way();
    test_fill_at_acceptance(va, asid_a);
    test_fills_at_acceptance();
    test_held_fill(va, asid_a, asid_b);
    test_hint_access_at_stale_read();
    test_replay_every_slot();
    test_shared_kept(va, asid_a, asid_b);
    test_sweep_upsets();
  endtask

  // Entries at all three levels for two ASIDs of VMID_MAIN, one shared, and one of VMID_OTHER.
  task automatic fill_all_kinds(bit [26:0] va [4], bit [15:0] asid_a, bit [15:0] asid_b);
    for (int level = 0; level < 3; level++) begin
      fill_entry(0, level[1:0], va[1], asid_a, VMID_MAIN, 1'b0,
                 table_ptr(level[1:0], va[1], VMID_MAIN, asid_a, epoch), table_attr(level[1:0], va[1], VMID_MAIN, asid_a));
      fill_entry(1, level[1:0], va[2], asid_b, VMID_MAIN, 1'b0,
                 table_ptr(level[1:0], va[2], VMID_MAIN, asid_b, epoch), table_attr(level[1:0], va[2], VMID_MAIN, asid_b));
      fill_entry(2, level[1:0], va[3], asid_a, VMID_MAIN, 1'b1,
                 table_ptr(level[1:0], va[3], VMID_MAIN, 16'h0, epoch), table_attr(level[1:0], va[3], VMID_MAIN, 16'h0));
      fill_entry(3, level[1:0], va[1], asid_a, VMID_OTHER, 1'b0,
                 table_ptr(level[1:0], va[1], VMID_OTHER, asid_a, epoch), table_attr(level[1:0], va[1], VMID_OTHER, asid_a));
    end
    wait_cycles(FILL_WINDOW);
  endtask

  // Which of the entries of fill_all_kinds each kind removes.
  task automatic check_after_kind(int op, bit [26:0] va [4], bit [15:0] asid_a, bit [15:0] asid_b);
    bit keep [4];
    int epoch_filled;
    epoch_filled = epoch - 1;
    case (op)
      0: keep = '{1'b0, 1'b1, 1'b1, 1'b1};
      1: keep = '{1'b0, 1'b0, 1'b0, 1'b1};
      2: keep = '{1'b0, 1'b1, 1'b1, 1'b1};
      default: keep = '{1'b0, 1'b0, 1'b0, 1'b0};
    endcase
    // by-VA at a VA of the same 1 GB region but another 2 MB region keeps the level-2 entry
    for (int level = 0; level < 3; level++) begin
      check_entry(level, va[1], asid_a, VMID_MAIN, asid_a, keep[0] || (op == 2 && level == 2), epoch_filled, "entry of ASID A");
      check_entry(level, va[2], asid_b, VMID_MAIN, asid_b, keep[1], epoch_filled, "entry of ASID B");
      check_entry(level, va[3], asid_b, VMID_MAIN, 16'h0, keep[2], epoch_filled, "shared entry");
      check_entry(level, va[1], asid_a, VMID_OTHER, asid_a, keep[3], epoch_filled, "entry of the other VMID");
    end
  endtask

  // Level-0 lookups see the upper array alone; a level-L lookup must give level L when kept.
  task automatic check_entry(int level, bit [26:0] va, bit [15:0] asid, bit [15:0] vmid, bit [15:0] owner, bit kept,
                             int at_epoch, string what);
    response_t r;
    lookup(level % 4, level[1:0], va, asid, vmid, r);
    if (kept && (!r.hit || r.level != level[1:0] || r.ptr != table_ptr(level[1:0], va, vmid, owner, at_epoch)))
      bench_error($sformatf("%s at level %0d removed or wrong (hit %0d level %0d ptr %h, expected %h)", what, level, r.hit, r.level, r.ptr, table_ptr(level[1:0], va, vmid, owner, at_epoch)));
    if (!kept && r.hit && r.level == level[1:0])
      bench_error($sformatf("%s at level %0d survived its invalidation (ptr %h)", what, level, r.ptr));
  endtask

  // Invalidation accepted in each cycle around one lookup of a present entry.
  task automatic test_kill_rule(bit [26:0] va [4], bit [15:0] asid_a);
    for (int matching = 0; matching < 2; matching++)
      for (int offset = -2; offset <= 7; offset++) begin
        longint at;
        int tag;
        int slot;
        int accepts;
        longint t;
        response_t r;
        bit [35:0] ptr;
        ptr = table_ptr(2'd2, va[0], VMID_MAIN, asid_a, epoch);
        fill_entry(0, 2'd2, va[0], asid_a, VMID_MAIN, 1'b0, ptr, table_attr(2'd2, va[0], VMID_MAIN, asid_a));
        wait_cycles(FILL_WINDOW);
        accepts = mnt_accepts.size();
        at = cycle + 8;
        slot = take_slot(0);
        tag = queue_lookup(0, slot, 2'd2, va[0], asid_a, VMID_MAIN, at);
        if (matching)
          queue_inval(2'd2, VMID_MAIN, 16'h0, va[0], at + offset);
        else
          queue_inval(2'd0, VMID_MAIN, 16'h7777, 27'h0, at + offset);
        wait_response(0, tag, r);
        while (mnt_dones.size() <= accepts)
          @(posedge core_clk);
        t = mnt_accepts[accepts];
        if (t != at + offset || r.accepted != at)
          bench_error($sformatf("kill rule: lookup at %0d and invalidation at %0d, planned %0d and %0d", r.accepted, t, at, at + offset));
        if (r.accepted <= t && r.delivered > t) begin
          if (r.hit)
            bench_error($sformatf("kill rule: hit for a lookup accepted %0d cycles before the invalidation", t - r.accepted));
        end else if (r.accepted > t && matching) begin
          if (r.hit)
            bench_error("kill rule: hit on a removed entry for a lookup accepted after the invalidation");
        end else if (!r.hit) begin
          bench_error($sformatf("kill rule: miss for a lookup delivered at %0d, invalidation at %0d", r.delivered, t));
        end
        if (matching && r.hit)
          note_replay_latency(0, slot, t, $sformatf("kill rule offset %0d", offset));
      end
  endtask

  // A lookup accepted in t-1, t and t+1, then a fill of its walk after the
  // sweep. The invalidation matches nothing. Lookups accepted in or before t
  // are answered with a miss and their slots are stale, so the fill is dropped.
  task automatic test_lookup_at_acceptance();
    for (int offset = -1; offset <= 1; offset++) begin
      int slot;
      int tag;
      int accepts;
      longint at;
      longint t;
      response_t r;
      bit [26:0] region;
      bit [35:0] old_ptr;
      bit [35:0] new_ptr;
      region = {9'h0B7, 9'h0C8, 9'h0D9 + offset[8:0]};
      old_ptr = 36'h9_0000 + offset;
      new_ptr = 36'h9_1000 + offset;
      fill_entry(2, 2'd2, region, 16'h0055, VMID_OTHER, 1'b0, old_ptr, 5'h5);
      wait_cycles(FILL_WINDOW);
      slot = take_slot(1);
      accepts = mnt_accepts.size();
      at = cycle + 8;
      tag = queue_lookup(1, slot, 2'd2, region, 16'h0055, VMID_OTHER, at);
      queue_inval(2'd0, VMID_MAIN, 16'h7777, 27'h0, at - offset);
      wait_response(1, tag, r);
      while (mnt_dones.size() <= accepts)
        @(posedge core_clk);
      t = mnt_accepts[accepts];
      if (r.accepted != at || t != at - offset)
        bench_error($sformatf("lookup at %0d and invalidation at %0d, planned %0d and %0d", r.accepted, t, at, at - offset));
      if (offset <= 0 && r.hit)
        bench_error($sformatf("lookup accepted in t%0d answered with a hit", offset));
      if (offset > 0 && (!r.hit || r.ptr != old_ptr))
        bench_error($sformatf("lookup accepted in t+1 gave hit %0d ptr %h, expected %h", r.hit, r.ptr, old_ptr));
      void'(queue_fill(1, slot, make_fill(2'd2, region, 16'h0055, VMID_OTHER, 1'b0, new_ptr, 5'h6), 0));
      wait_cycles(FILL_WINDOW);
      expect_lookup(3, 2'd2, region, 16'h0055, VMID_OTHER, 1'b1, 2'd2, (offset <= 0) ? old_ptr : new_ptr,
                    $sformatf("fill of a walk whose lookup was accepted in t%s%0d", (offset < 0) ? "" : "+", offset));
    end
  endtask

  // A level-0 fill written around the acceptance cycle of an invalidation of its VMID.
  task automatic test_fill_at_acceptance(bit [26:0] va [4], bit [15:0] asid_a);
    for (int lead = 0; lead <= 8; lead++) begin
      int slot;
      int accepts;
      int tags [4];
      longint t;
      longint at;
      response_t r;
      bit [26:0] region;
      region = {9'h1A0 + lead[8:0], 18'h0};
      slot = take_slot(3);
      wait_response(3, queue_lookup(3, slot, 2'd0, region, asid_a, VMID_MAIN, 0), r);
      accepts = mnt_accepts.size();
      at = cycle + 10;
      void'(queue_fill(3, slot, make_fill(2'd0, region, asid_a, VMID_MAIN, 1'b0, 36'hF00 + lead, 5'h3), at - lead));
      queue_inval(2'd1, VMID_MAIN, 16'h0, 27'h0, at);
      for (int w = 0; w < 3; w++)
        tags[w] = queue_lookup(w, take_slot(w), 2'd0, region, asid_a, VMID_MAIN, at - 1 + w);
      tags[3] = queue_lookup(3, take_slot(3), 2'd0, region, asid_a, VMID_MAIN, at + 3);
      for (int w = 0; w < 4; w++) begin
        wait_response(w, tags[w], r);
        if (r.hit)
          bench_error($sformatf("level-0 fill %0d cycles ahead of the invalidation seen by a lookup at %0d", lead, r.accepted - at));
      end
      while (mnt_dones.size() <= accepts)
        @(posedge core_clk);
      expect_lookup(0, 2'd0, region, asid_a, VMID_MAIN, 1'b0, 2'd0, 36'h0, "level-0 fill around the invalidation");
    end
  endtask

  // A fill held at the port through a sweep is dropped; the slot then serves a new walk.
  task automatic test_held_fill(bit [26:0] va [4], bit [15:0] asid_a, bit [15:0] asid_b);
    int slot;
    int tag;
    int reuse;
    int done_cycles;
    longint at;
    response_t r;
    bit [26:0] region;
    bit [35:0] old_ptr;
    bit [35:0] new_ptr;
    region = va[2] ^ 27'h0_0055;
    slot = take_slot(2);
    wait_response(2, queue_lookup(2, slot, 2'd2, region, asid_b, VMID_MAIN, 0), r);
    old_ptr = table_ptr(2'd2, region, VMID_MAIN, asid_b, epoch);
    at = cycle + 6;
    queue_inval(2'd0, VMID_MAIN, asid_a, 27'h0, at);
    tag = queue_fill(2, slot, make_fill(2'd2, region, asid_b, VMID_MAIN, 1'b0, old_ptr, 5'h1), at + 1);

    // the walker reuses the slot in the cycle after the held fill is accepted
    reuse = queue_lookup(2, slot, 2'd2, region, asid_b, VMID_MAIN, 0);
    lookup_queue[2][lookup_queue[2].size() - 1].after_fill = tag;
    lookup_queue[2][lookup_queue[2].size() - 1].after_gap = 1;
    wait_fill_accepted(tag, at);
    if (at <= mnt_accepts[$])
      bench_error("held fill accepted before the invalidation");
    if (at != mnt_accepts[$] + 129)
      bench_error($sformatf("held fill accepted %0d cycles after the invalidation, 129 expected", at - mnt_accepts[$]));
    wait_response(2, reuse, r);
    if (r.accepted != at + 1)
      bench_error($sformatf("slot reused %0d cycles after the held fill, planned 1", r.accepted - at));
    wait_cycles(FILL_WINDOW);
    expect_lookup(3, 2'd2, region, asid_b, VMID_MAIN, 1'b0, 2'd2, 36'h0, "fill held through a sweep");

    // the new walk's fill is written
    new_ptr = table_ptr(2'd2, region, VMID_MAIN, asid_b, epoch);
    void'(queue_fill(2, slot, make_fill(2'd2, region, asid_b, VMID_MAIN, 1'b0, new_ptr, 5'h2), 0));
    wait_cycles(FILL_WINDOW);
    expect_lookup(1, 2'd2, region, asid_b, VMID_MAIN, 1'b1, 2'd2, new_ptr, "fill of a slot reused after a held fill");
    invalidate(2'd3, 16'h0, 16'h0, 27'h0, done_cycles);
  endtask

  // A stale fill, its slot reused in the cycle after its acceptance, with an
  // AHB access to the hint store that holds the fill's hint read back for a
  // cycle. The fill is accepted 2 to 17 cycles after the AHB address phase,
  // so one of the runs puts the access into the cycle after the acceptance.
  // The stale bit taken in that cycle still drops the fill.
  task automatic test_hint_access_at_stale_read();
    int done_cycles;
    bit [15:0] asid;
    asid = 16'h0E0E;
    for (int delay = 2; delay <= 17; delay++) begin
      int slot;
      int tag;
      int reuse;
      int read_id;
      longint address_cycle;
      longint accepted;
      bit [31:0] unused;
      bit error;
      response_t r;
      bit [26:0] region;
      region = {9'h0E5, 9'h0E6, 9'h000 + delay[8:0]};
      slot = take_slot(2);
      wait_response(2, queue_lookup(2, slot, 2'd2, region, asid, VMID_MAIN, 0), r);
      invalidate(2'd0, VMID_OTHER, 16'h0BAD, 27'h0, done_cycles);

      ahb_address_cycle = -1;
      read_id = ahb_queue_transfer(1'b0, {2'b00, hint_index(VMID_MAIN, asid), 2'b00}, 3'd2, 32'h0, 1'b0);
      while (ahb_address_cycle < 0)
        @(posedge core_clk);
      address_cycle = ahb_address_cycle;
      tag = queue_fill(2, slot, make_fill(2'd2, region, asid, VMID_MAIN, 1'b0, 36'h4_0000 + delay, 5'h4), address_cycle + delay);
      reuse = queue_lookup(2, slot, 2'd2, region ^ 27'h0_1000, asid, VMID_MAIN, 0);
      lookup_queue[2][lookup_queue[2].size() - 1].after_fill = tag;
      lookup_queue[2][lookup_queue[2].size() - 1].after_gap = 1;
      wait_fill_accepted(tag, accepted);
      wait_response(2, reuse, r);
      ahb_wait(read_id, unused, error);
      if (error)
        bench_error("hint read beside a stale fill answered ERROR");
      if (accepted != address_cycle + delay || r.accepted != accepted + 1)
        bench_error($sformatf("stale fill at %0d and reuse at %0d, planned %0d and %0d", accepted, r.accepted,
                              address_cycle + delay, address_cycle + delay + 1));
      wait_cycles(FILL_WINDOW);
      expect_lookup(3, 2'd2, region, asid, VMID_MAIN, 1'b0, 2'd2, 36'h0,
                    $sformatf("stale fill accepted %0d cycles after an AHB hint access began", delay));
    end
  endtask

  // VA fold of the reduced slot key at one level, over the VA bits above the
  // level's granule as the entry's tag holds them.
  function automatic bit [3:0] va_fold(bit [1:0] level, bit [26:0] va);
    bit [27:0] bits;
    bit [3:0] fold;
    bits = {tag_mask(level, va), 1'b0};
    fold = 4'h0;
    for (int n = 0; n < 7; n++)
      fold = fold ^ bits[4 * n +: 4];
    return fold;
  endfunction

  // Each nibble moved lies above its level's granule and below the one above,
  // so the three folds are set one after the other.
  function automatic bit [26:0] va_with_folds(bit [26:0] va, bit [3:0] fold0, bit [3:0] fold1, bit [3:0] fold2);
    va[22:19] = va[22:19] ^ va_fold(2'd0, va) ^ fold0;
    va[14:11] = va[14:11] ^ va_fold(2'd1, va) ^ fold1;
    va[6:3] = va[6:3] ^ va_fold(2'd2, va) ^ fold2;
    return va;
  endfunction

  function automatic bit [3:0] id_fold(bit [15:0] id);
    return id[3:0] ^ id[7:4] ^ id[11:8] ^ id[15:12];
  endfunction

  // Every slot of every walker but eight holds a private hit when an
  // invalidation that removes it comes. The eight other slots of each walker
  // keep looking up a shared entry of another VMID through the acceptance
  // cycle, so each slot's recorded key must stay as recorded while other
  // slots record. The rounds hold pointers of level 2, 1 and 0 and use by-ASID
  // and by-VA, with identifier and VA folds of all zeros and all ones, each
  // with both sets of eight slots. The VA's folds at the two other levels are
  // the complement of its own, so a level select in the compare that adds or
  // drops a bit of another level's fold loses a replay.
  task automatic test_replay_every_slot();
    for (int round = 0; round < 24; round++) begin
      bit [1:0] level;
      bit [1:0] op;
      bit [15:0] vmid;
      bit [15:0] asid;
      bit [26:0] va;
      bit [3:0] fold;
      bit [3:0] folds [3];
      level = 2'(2 - round / 8);
      fold = round[1] ? 4'hF : 4'h0;
      op = round[2] ? 2'd2 : 2'd0;
      vmid = 16'h1221 ^ {12'h0, fold};
      asid = 16'hC35A ^ {12'h0, fold};
      for (int l = 0; l < 3; l++)
        folds[l] = (l == int'(level)) ? fold : ~fold;
      va = {9'h1E1 - 9'h020 * 9'(level), 9'h0E2, 9'h1E3};
      va = va_with_folds(va, folds[0], folds[1], folds[2]);
      if (id_fold(vmid) != fold || id_fold(asid) != fold)
        bench_error("replay of every slot: identifier folds not as planned");
      for (int l = 0; l < 3; l++)
        if (va_fold(2'(l), va) != folds[l])
          bench_error($sformatf("replay of every slot: level-%0d VA fold not as planned", l));
      replay_round(level, op, vmid, asid, va, round[0] ? 8 : 0, $sformatf("level %0d round %0d", level, round));
    end
  endtask

  task automatic replay_round(bit [1:0] level, bit [1:0] op, bit [15:0] vmid, bit [15:0] asid, bit [26:0] va,
                              int first_private, string what);
    int accepts;
    int first_shared;
    bit streaming;
    longint t;
    response_t r;
    bit [26:0] va_shared;
    bit [35:0] ptr_private;
    bit [35:0] ptr_shared;
    first_shared = (first_private == 0) ? 24 : 0;
    va_shared = {9'h1E4, 9'h0E5, 9'h1E6};
    ptr_private = table_ptr(level, va, vmid, asid, epoch);
    ptr_shared = table_ptr(2'd2, va_shared, VMID_OTHER, 16'h0, epoch);
    fill_entry(0, level, va, asid, vmid, 1'b0, ptr_private, 5'h9);
    fill_entry(1, 2'd2, va_shared, 16'h3CA5, VMID_OTHER, 1'b1, ptr_shared, 5'hA);
    wait_cycles(FILL_WINDOW);

    for (int w = 0; w < 4; w++)
      for (int s = first_private; s < first_private + 24; s++)
        void'(queue_lookup(w, s, level, va, asid, vmid, 0));
    while (lookup_queue[0].size() + lookup_queue[1].size() + lookup_queue[2].size() + lookup_queue[3].size()
           + outstanding[0].size() + outstanding[1].size() + outstanding[2].size() + outstanding[3].size() > 0)
      @(posedge core_clk);
    for (int w = 0; w < 4; w++)
      while (responses[w].size() > 0) begin
        r = responses[w].pop_front();
        if (!r.hit || r.level != level || r.ptr != ptr_private)
          bench_error($sformatf("%s: walker %0d walk %0d: private entry gave hit %0d level %0d ptr %h", what, w, r.walk,
                                r.hit, r.level, r.ptr));
      end

    // shared lookups on the other eight slots, each slot reused after its response
    accepts = mnt_accepts.size();
    streaming = 1;
    fork
      begin
        wait_cycles(30);
        queue_inval(op, vmid, asid, va, 0);
        while (mnt_accepts.size() <= accepts)
          @(posedge core_clk);
        wait_cycles(4);
        streaming = 0;
      end
      begin
        int next [4];
        next = '{0, 0, 0, 0};
        while (streaming) begin
          for (int w = 0; w < 4; w++) begin
            int s;
            s = first_shared + next[w];
            if (directed_use[w][s] == 0 && lookup_queue[w].size() < 2) begin
              void'(queue_lookup(w, s, 2'd2, va_shared, 16'h3CA5 + 16'(w), VMID_OTHER, 0));
              next[w] = (next[w] + 1) % 8;
            end
          end
          @(posedge core_clk);
        end
      end
    join
    t = mnt_accepts[accepts];
    for (int w = 0; w < 4; w++)
      for (int s = first_private; s < first_private + 24; s++)
        note_replay_latency(w, s, t, $sformatf("private hit of every slot, %s", what));
    while (mnt_dones.size() <= accepts)
      @(posedge core_clk);
    wait_idle();
    for (int w = 0; w < 4; w++)
      responses[w].delete();
    expect_lookup(2, level, va, asid, vmid, 1'b0, level, 36'h0, $sformatf("private entry after the invalidation, %s", what));
    expect_lookup(3, 2'd2, va_shared, 16'h3CA5, VMID_OTHER, 1'b1, 2'd2, ptr_shared, $sformatf("shared entry of another VMID, %s", what));
  endtask

  // By-ASID keeps shared entries, by-VMID removes them.
  task automatic test_shared_kept(bit [26:0] va [4], bit [15:0] asid_a, bit [15:0] asid_b);
    int done_cycles;
    bit [35:0] ptr;
    ptr = table_ptr(2'd2, va[3], VMID_MAIN, 16'h0, epoch);
    fill_entry(1, 2'd2, va[3], asid_a, VMID_MAIN, 1'b1, ptr, 5'h4);
    wait_cycles(FILL_WINDOW);
    invalidate(2'd0, VMID_MAIN, asid_a, 27'h0, done_cycles);
    expect_lookup(0, 2'd2, va[3], asid_a, VMID_MAIN, 1'b1, 2'd2, ptr, "shared entry after by-ASID");
    expect_lookup(3, 2'd2, va[3], asid_b, VMID_MAIN, 1'b1, 2'd2, ptr, "shared entry seen by another ASID");
    // a shared entry stores ASID zero, and by-ASID of zero still keeps it
    invalidate(2'd0, VMID_MAIN, 16'h0, 27'h0, done_cycles);
    expect_lookup(1, 2'd2, va[3], asid_b, VMID_MAIN, 1'b1, 2'd2, ptr, "shared entry after by-ASID of zero");
    invalidate(2'd1, VMID_MAIN, 16'h0, 27'h0, done_cycles);
    expect_lookup(0, 2'd2, va[3], asid_a, VMID_MAIN, 1'b0, 2'd2, 36'h0, "shared entry after by-VMID");
  endtask

  // The sweep reaches the first and the last row of every bank.
  task automatic test_sweep_rows();
    int done_cycles;
    bit [26:0] edge_va [16];
    for (int i = 0; i < 16; i++) begin
      bit [8:0] h;
      h = {(i < 8) ? 6'd0 : 6'd63, i[2:0]};
      edge_va[i] = {9'h0B1, 9'h0C2, h ^ 9'h0B1 ^ 9'h0C2};
      fill_entry(i % 4, 2'd2, edge_va[i], 16'h0044, VMID_OTHER, 1'b0, 36'h6_0000 + i, 5'h6);
    end
    wait_cycles(FILL_WINDOW);
    for (int i = 0; i < 16; i++)
      expect_lookup(i % 4, 2'd2, edge_va[i], 16'h0044, VMID_OTHER, 1'b1, 2'd2, 36'h6_0000 + i, "entry in an edge row");
    invalidate(2'd1, VMID_OTHER, 16'h0, 27'h0, done_cycles);
    for (int i = 0; i < 16; i++)
      expect_lookup(i % 4, 2'd2, edge_va[i], 16'h0044, VMID_OTHER, 1'b0, 2'd2, 36'h0, "entry in an edge row after by-VMID");
  endtask

  // Two entries in the two ways of one row of every bank are removed by a
  // by-ASID or by-VA sweep, and an entry of the same VMID in another row of
  // the bank is kept. Identifiers and tags have most bits set in one round of
  // each kind and most bits clear in the other.
  task automatic test_sweep_every_way();
    for (int round = 0; round < 4; round++) begin
      int done_cycles;
      bit ones;
      bit by_va;
      bit [15:0] vmid;
      bit [15:0] asid;
      bit [15:0] other_asid;
      bit [26:0] gone [8][2];
      bit [26:0] kept [8];
      bit [15:0] gone_asid [2];
      by_va = round >= 2;
      ones = round % 2 == 0;
      vmid = ones ? 16'hFFFF : 16'h0000;
      asid = ones ? 16'hFFFF : 16'h0000;
      other_asid = ones ? 16'hFFFE : 16'h0001;
      gone_asid[0] = asid;
      gone_asid[1] = by_va ? other_asid : asid;
      invalidate(2'd3, 16'h0, 16'h0, 27'h0, done_cycles);
      for (int b = 0; b < 8; b++) begin
        bit [8:0] top;
        top = ones ? 9'h1FF : 9'h000;
        gone[b][0] = va_in_bank(b[2:0], 6'(b + 10), top, top ^ 9'h001);
        gone[b][1] = by_va ? gone[b][0] : va_in_bank(b[2:0], 6'(b + 10), top ^ 9'h002, top ^ 9'h003);
        kept[b] = va_in_bank(b[2:0], 6'(b + 40), top ^ 9'h004, top ^ 9'h005);
        for (int i = 0; i < 2; i++)
          fill_entry((b + i) % 4, 2'd2, gone[b][i], gone_asid[i], vmid, 1'b0, 36'h7_7000 + 36'(16 * b + 2 * i), 5'h3);
        fill_entry((b + 2) % 4, 2'd2, kept[b], by_va ? asid : other_asid, vmid, 1'b0, 36'h7_7800 + 36'(b), 5'h3);
      end
      wait_cycles(FILL_WINDOW);
      // by-VA names each row's region in turn, so the sweep of the first leaves the others
      if (by_va) begin
        for (int b = 0; b < 8; b++)
          invalidate(2'd2, vmid, 16'h0, gone[b][0], done_cycles);
      end else begin
        invalidate(2'd0, vmid, asid, 27'h0, done_cycles);
      end
      for (int b = 0; b < 8; b++) begin
        for (int i = 0; i < 2; i++)
          expect_lookup((b + i) % 4, 2'd2, gone[b][i], gone_asid[i], vmid, 1'b0, 2'd2, 36'h0,
                        $sformatf("way %0d of bank %0d after a sweep, round %0d", i, b, round));
        expect_lookup((b + 3) % 4, 2'd2, kept[b], by_va ? asid : other_asid, vmid, 1'b1, 2'd2, 36'h7_7800 + 36'(b),
                      $sformatf("other row of bank %0d after a sweep, round %0d", b, round));
      end
    end
  endtask

  // Fills of another VMID accepted in the cycle of an invalidation and the one
  // before are not written by the end of that cycle, so they are dropped.
  task automatic test_fills_at_acceptance();
    for (int lead = 0; lead < 2; lead++)
      for (int level = 0; level < 3; level += 2) begin
        int slot;
        int accepts;
        int tag;
        longint at;
        longint accepted;
        response_t r;
        bit [26:0] region;
        region = {9'h1C0 + lead[8:0], 9'h033, 9'h044 + level[8:0]};
        slot = take_slot(1);
        wait_response(1, queue_lookup(1, slot, level[1:0], region, 16'h0066, VMID_OTHER, 0), r);
        accepts = mnt_accepts.size();
        at = cycle + 10;
        tag = queue_fill(1, slot, make_fill(level[1:0], region, 16'h0066, VMID_OTHER, 1'b0, 36'h8_0000 + level, 5'h2), at - lead);
        queue_inval(2'd1, VMID_MAIN, 16'h0, 27'h0, at);
        wait_fill_accepted(tag, accepted);
        while (mnt_dones.size() <= accepts)
          @(posedge core_clk);
        if (accepted != at - lead || mnt_accepts[accepts] != at)
          bench_error($sformatf("fill at %0d and invalidation at %0d, planned %0d and %0d", accepted, mnt_accepts[accepts], at - lead, at));
        expect_lookup(2, level[1:0], region, 16'h0066, VMID_OTHER, 1'b0, level[1:0], 36'h0,
                      $sformatf("fill accepted %0d cycles before an invalidation", lead));
      end
  endtask

  // UPSETS
  // The bank's macro model inverts one stored bit at the next falling edge.
  task automatic upset_bank(bit [2:0] bank, bit [5:0] row, int index);
    longint deadline;
    @(posedge core_clk);
    pwc_macro_upsets::word = int'(row);
    pwc_macro_upsets::bit_index = index;
    pwc_macro_upsets::bank = int'(bank);
    deadline = cycle + 4;
    while (pwc_macro_upsets::bank >= 0) begin
      if (cycle > deadline) begin
        bench_error($sformatf("no macro model took the upset of bank %0d row %0d bit %0d", bank, row, index));
        pwc_macro_upsets::bank = -1;
        return;
      end
      @(posedge core_clk);
    end
  endtask

  // In one row of every bank an entry of one ASID and an entry of another,
  // the first in way 0 of even banks and way 1 of odd ones. In the first
  // round a by-ASID sweep removes the first entry by its match. In the
  // second an upset of a pointer bit gives it bad parity, a lookup of it
  // reads a parity error and a miss, and a sweep of another VMID removes it
  // for its parity alone. Then an upset of the removed way's valid bit must
  // read as a parity error and a miss, the other entry still hits, and
  // PARITY_ERRORS counts every lookup that met bad parity.
  task automatic test_sweep_upsets();
    int cleared_cycles;
    bit [15:0] asid_gone;
    bit [15:0] asid_kept;
    asid_gone = 16'h0A1A;
    asid_kept = 16'h0B2B;
    for (int round = 0; round < 2; round++) begin
      int done_cycles;
      int errors_expected;
      bit [31:0] count;
      bit [5:0] row [8];
      bit [26:0] gone [8];
      bit [26:0] kept [8];
      string removal;
      removal = (round == 0) ? "removed by a by-ASID match" : "removed for bad parity";
      invalidate(2'd3, 16'h0, 16'h0, 27'h0, done_cycles);
      ahb_write(12'h404, 32'h0);
      for (int b = 0; b < 8; b++) begin
        row[b] = 6'(21 + 5 * b);
        gone[b] = va_in_bank(b[2:0], row[b], 9'h0A5, 9'h0B6 + 9'(b));
        kept[b] = va_in_bank(b[2:0], row[b], 9'h0C7, 9'h0D8 + 9'(b));
        // the first fill into the empty row takes way 0
        for (int i = 0; i < 2; i++)
          if ((i == 0) == (b % 2 == 0))
            fill_entry(b % 4, 2'd2, gone[b], asid_gone, VMID_MAIN, 1'b0, 36'h5_A000 + 36'(b), 5'h5);
          else
            fill_entry((b + 1) % 4, 2'd2, kept[b], asid_kept, VMID_MAIN, 1'b0, 36'h5_B000 + 36'(b), 5'h6);
      end
      wait_cycles(FILL_WINDOW);
      errors_expected = 0;
      if (round == 0) begin
        invalidate(2'd0, VMID_MAIN, asid_gone, 27'h0, done_cycles);
      end else begin
        for (int b = 0; b < 8; b++) begin
          upset_bank(b[2:0], row[b], 128 * (b % 2) + 63 + 4 * b);
          scoreboard.note_upset(2'd2, gone[b], VMID_MAIN, asid_gone, 1'b0);
          expect_lookup(b % 4, 2'd2, gone[b], asid_gone, VMID_MAIN, 1'b0, 2'd2, 36'h0,
                        $sformatf("upset pointer bit in bank %0d", b));
          errors_expected++;
        end
        invalidate(2'd1, VMID_OTHER, 16'h0, 27'h0, done_cycles);
      end
      for (int b = 0; b < 8; b++) begin
        upset_bank(b[2:0], row[b], 128 * (b % 2));
        scoreboard.note_upset(2'd2, gone[b], VMID_MAIN, asid_gone, 1'b0);
        expect_lookup((b + 2) % 4, 2'd2, gone[b], asid_gone, VMID_MAIN, 1'b0, 2'd2, 36'h0,
                      $sformatf("way %0d of bank %0d %s, then an upset of its valid bit", b % 2, b, removal));
        errors_expected++;
        expect_lookup((b + 3) % 4, 2'd2, kept[b], asid_kept, VMID_MAIN, 1'b1, 2'd2, 36'h5_B000 + 36'(b),
                      $sformatf("other way of bank %0d after an upset in the removed way", b));
      end
      ahb_read(12'h404, count);
      if (count[15:0] != 16'(errors_expected))
        bench_error($sformatf("PARITY_ERRORS %0d after the upsets of ways %s, expected %0d", count[15:0], removal, errors_expected));
      else
        $display("ways %s, then an upset of each valid bit: misses, PARITY_ERRORS %0d", removal, count[15:0]);
    end
    invalidate(2'd3, 16'h0, 16'h0, 27'h0, cleared_cycles);
  endtask

  // FILLS
  task automatic test_fills();
    bit [15:0] asid_five;
    bit [15:0] asid_seven;
    bit [26:0] region;
    bit [26:0] other;
    int done_cycles;
    asid_five = 16'h0005;
    asid_seven = 16'h0007;

    // concurrent level-0 fills of one key: the last one written is the one found
    region = {9'h0C1, 18'h2_0000};
    begin
      int slots_used [4];
      int tags [$];
      longint at;
      response_t r;
      for (int w = 0; w < 4; w++) begin
        slots_used[w] = take_slot(w);
        wait_response(w, queue_lookup(w, slots_used[w], 2'd0, region, asid_five, VMID_MAIN, 0), r);
      end
      at = cycle + 4;
      for (int i = 0; i < 12; i++)
        tags.push_back(queue_fill(i % 4, slots_used[i % 4],
                                  make_fill(2'd0, region ^ i, asid_five, VMID_MAIN, 1'b0, 36'hA000 + i, 5'h1), at));
      foreach (tags[i])
        wait_fill_accepted(tags[i], at);
    end
    wait_cycles(FILL_WINDOW);
    expect_lookup(0, 2'd0, region, asid_five, VMID_MAIN, 1'b1, 2'd0, 36'hA00B, "last of concurrent level-0 fills");
    // nine other keys then fit beside the one copy
    for (int i = 1; i <= 9; i++)
      fill_entry(i % 4, 2'd0, {9'h0C1 + i[8:0], 18'h0}, asid_five, VMID_MAIN, 1'b0, 36'hB000 + i, 5'h2);
    wait_cycles(FILL_WINDOW);
    expect_lookup(1, 2'd0, region, asid_five, VMID_MAIN, 1'b1, 2'd0, 36'hA00B, "level-0 key after nine others");
    for (int i = 1; i <= 9; i++)
      expect_lookup(i % 4, 2'd0, {9'h0C1 + i[8:0], 18'h0}, asid_five, VMID_MAIN, 1'b1, 2'd0, 36'hB000 + i, "other level-0 key");
    // a rewrite now finds no free entry if copies were left behind
    fill_entry(2, 2'd0, region, asid_five, VMID_MAIN, 1'b0, 36'hA0FF, 5'h1);
    wait_cycles(FILL_WINDOW);
    expect_lookup(3, 2'd0, region, asid_five, VMID_MAIN, 1'b1, 2'd0, 36'hA0FF, "level-0 key rewritten in a full array");
    for (int i = 1; i <= 9; i++)
      expect_lookup(i % 4, 2'd0, {9'h0C1 + i[8:0], 18'h0}, asid_five, VMID_MAIN, 1'b1, 2'd0, 36'hB000 + i, "other level-0 key after the rewrite");
    invalidate(2'd3, 16'h0, 16'h0, 27'h0, done_cycles);

    // merge rule: two ASIDs in one region keep a way each
    region = {9'h033, 9'h0AA, 9'h155};
    fill_entry(0, 2'd2, region, asid_five, VMID_MAIN, 1'b0, 36'hC005, 5'h5);
    fill_entry(1, 2'd2, region, asid_seven, VMID_MAIN, 1'b0, 36'hC007, 5'h7);
    wait_cycles(FILL_WINDOW);
    expect_lookup(2, 2'd2, region, asid_five, VMID_MAIN, 1'b1, 2'd2, 36'hC005, "merge: ASID 5");
    expect_lookup(3, 2'd2, region, asid_seven, VMID_MAIN, 1'b1, 2'd2, 36'hC007, "merge: ASID 7");
    fill_entry(0, 2'd2, region, asid_five, VMID_MAIN, 1'b0, 36'hD005, 5'h5);
    fill_entry(1, 2'd2, region, asid_five, VMID_MAIN, 1'b0, 36'hE005, 5'h5);
    wait_cycles(FILL_WINDOW);
    expect_lookup(2, 2'd2, region, asid_five, VMID_MAIN, 1'b1, 2'd2, 36'hE005, "merge: ASID 5 rewritten");
    expect_lookup(3, 2'd2, region, asid_seven, VMID_MAIN, 1'b1, 2'd2, 36'hC007, "merge: ASID 7 kept");
    // a level-3 fill of the same region writes nothing, so both ways stay
    fill_entry(2, 2'd3, region, 16'h0009, VMID_MAIN, 1'b0, 36'h3_3333, 5'h3);
    wait_cycles(FILL_WINDOW);
    expect_lookup(0, 2'd2, region, asid_five, VMID_MAIN, 1'b1, 2'd2, 36'hE005, "row after a level-3 fill: ASID 5");
    expect_lookup(1, 2'd2, region, asid_seven, VMID_MAIN, 1'b1, 2'd2, 36'hC007, "row after a level-3 fill: ASID 7");
    expect_lookup(2, 2'd3, region, 16'h0009, VMID_MAIN, 1'b0, 2'd2, 36'h0, "level-3 fill");

    // back-to-back fills to one row with different keys, and one bank
    other = region ^ {9'h000, 9'h000, 9'h100};
    begin
      bit [127:0] entries [$];
      longint last;
      bit [26:0] same_row;
      bit [8:0] hash;
      hash = bank_hash(2'd2, region);
      same_row = va_in_bank(hash[2:0], hash[8:3], region[26:18] ^ 9'h001, region[17:9] ^ 9'h001);
      invalidate(2'd3, 16'h0, 16'h0, 27'h0, done_cycles);
      entries.push_back(make_fill(2'd2, region, asid_five, VMID_MAIN, 1'b0, 36'h1_0001, 5'h1));
      entries.push_back(make_fill(2'd2, same_row, asid_five, VMID_MAIN, 1'b0, 36'h1_0002, 5'h2));
      entries.push_back(make_fill(2'd2, region ^ 27'h8, asid_five, VMID_MAIN, 1'b0, 36'h1_0003, 5'h3));
      entries.push_back(make_fill(2'd1, region, asid_five, VMID_MAIN, 1'b0, 36'h1_0004, 5'h4));
      walk_and_fill(0, 2'd2, region, asid_five, VMID_MAIN, entries, last);
      wait_cycles(FILL_WINDOW);
      expect_lookup(1, 2'd2, region, asid_five, VMID_MAIN, 1'b1, 2'd2, 36'h1_0001, "same-row fill, first");
      expect_lookup(2, 2'd2, same_row, asid_five, VMID_MAIN, 1'b1, 2'd2, 36'h1_0002, "same-row fill, second");
      expect_lookup(3, 2'd2, region ^ 27'h8, asid_five, VMID_MAIN, 1'b1, 2'd2, 36'h1_0003, "same-bank fill");
      expect_lookup(0, 2'd1, region ^ 27'h1ff, asid_five, VMID_MAIN, 1'b1, 2'd1, 36'h1_0004, "level-1 fill, VA below its granule");
      expect_lookup(0, 2'd3, region, asid_five, VMID_MAIN, 1'b1, 2'd2, 36'h1_0001, "level-3 lookup read as level 2");
    end

    // a fill of level 3 is dropped
    fill_entry(2, 2'd3, other, asid_five, VMID_MAIN, 1'b0, 36'h3_3333, 5'h3);
    wait_cycles(FILL_WINDOW);
    expect_lookup(2, 2'd2, other, asid_five, VMID_MAIN, 1'b0, 2'd2, 36'h0, "level-3 fill");

    test_stale_in_queue();
    for (int bank = 0; bank < 8; bank++)
      test_fill_under_load(bank[2:0]);
    test_parked_fills();
    test_fill_gaps();
    test_upper_rewrite();
    test_parked_fill_dropped();
    test_hint_fills();
    test_fill_dropped_at_limit();
    test_replacement();
    test_macro_enables();
  endtask

  // The level-2 VA in 1 GB region {top, middle} whose entry goes to this bank
  // and row. The low six index bits give the bank and the row's low bits,
  // and the spread that they select is undone in the top three.
  function automatic bit [26:0] va_in_bank(bit [2:0] bank, bit [5:0] row, bit [8:0] top, bit [8:0] middle);
    bit [26:0] va;
    va = {top, middle, {row, bank} ^ top ^ middle};
    va[8:6] = va[8:6] ^ hash_spread(va);
    return va;
  endfunction

  // Bank fills while all four walkers keep one bank busy with lookups. Each
  // fill operation waits at most 4 cycles, so the first fill is written by
  // the end of the 14th cycle after its acceptance and a lookup accepted from
  // then on sees it. One accepted up to the third cycle sees the old row, and
  // lookups in between may see either.

  task automatic test_fill_under_load(bit [2:0] bank);
    int done_cycles;
    int slot;
    int tags [4][$];
    int fill_tags [$];
    longint at;
    longint fill_at;
    longint first_new;
    longint last_old;
    response_t r;
    bit [15:0] asid;
    bit [26:0] target;
    bit [26:0] second;
    bit [26:0] third;
    bit [35:0] old_ptr;
    bit [35:0] new_ptr;
    asid = 16'hAD0D ^ {13'h0, bank};
    target = va_in_bank(bank, 6'd9, 9'h0D1, 9'h0D2);
    second = va_in_bank(bank, 6'd9, 9'h0D3, 9'h0D4);
    third = va_in_bank(bank, 6'd40, 9'h0D5, 9'h0D6);
    old_ptr = 36'hF_0001 + 36'(16 * bank);
    new_ptr = old_ptr + 36'h1;

    invalidate(2'd3, 16'h0, 16'h0, 27'h0, done_cycles);
    fill_entry(0, 2'd2, target, asid, VMID_MAIN, 1'b0, old_ptr, 5'h1);
    wait_cycles(FILL_WINDOW);
    slot = take_slot(0);
    wait_response(0, queue_lookup(0, slot, 2'd2, target, asid, VMID_MAIN, 0), r);
    if (!r.hit || r.ptr != old_ptr)
      bench_error("fill under load: entry not found before the load");

    // a rewrite of the target, a second key of its row and a third fill to the bank, back to back
    at = cycle + 4;
    fill_tags.push_back(queue_fill(0, slot, make_fill(2'd2, target, asid, VMID_MAIN, 1'b0, new_ptr, 5'h2), at + 8));
    fill_tags.push_back(queue_fill(0, slot, make_fill(2'd2, second, asid, VMID_MAIN, 1'b0, old_ptr + 36'h2, 5'h3), at + 8));
    fill_tags.push_back(queue_fill(0, slot, make_fill(2'd2, third, asid, VMID_MAIN, 1'b0, old_ptr + 36'h3, 5'h4), at + 8));

    // 24 lookups on each walker into bank 5, walker 1 every other one on the target
    for (int w = 0; w < 4; w++)
      for (int i = 0; i < 24; i++) begin
        bit [26:0] va;
        va = (w == 1 && i % 2 == 0) ? target : va_in_bank(bank, 6'(i + 16 * w), 9'h0E0 + w[8:0], 9'h0E8);
        tags[w].push_back(queue_lookup(w, take_slot(w), 2'd2, va, asid, VMID_MAIN, at));
      end
    wait_fill_accepted(fill_tags[0], fill_at);
    foreach (fill_tags[i]) begin
      longint unused;
      wait_fill_accepted(fill_tags[i], unused);
    end

    first_new = -1;
    last_old = -1;
    for (int w = 0; w < 4; w++)
      foreach (tags[w][i]) begin
        wait_response(w, tags[w][i], r);
        if (w != 1 || i % 2 != 0)
          continue;
        if (!r.hit || (r.ptr != old_ptr && r.ptr != new_ptr))
          bench_error($sformatf("fill under load: target lookup gave hit %0d ptr %h", r.hit, r.ptr));
        else if (r.ptr == new_ptr && (first_new < 0 || r.accepted < first_new))
          first_new = r.accepted;
        else if (r.ptr == old_ptr && r.accepted > last_old)
          last_old = r.accepted;
        if (r.accepted >= fill_at + 14 && r.ptr != new_ptr)
          bench_error($sformatf("fill under load: lookup accepted %0d cycles after the fill saw the old row", r.accepted - fill_at));
        if (r.accepted <= fill_at + 3 && r.ptr != old_ptr)
          bench_error($sformatf("fill under load: lookup accepted %0d cycles after the fill saw the new row", r.accepted - fill_at));
      end
    $display("fill under load in bank %0d: old row seen up to acceptance %0d, new row from %0d, cycles after the fill's acceptance",
             bank, last_old - fill_at, first_new - fill_at);
    if (first_new < 0 || first_new > fill_at + 16)
      bench_error("fill under load: no lookup saw the rewritten entry within 16 cycles");
    wait_cycles(FILL_WINDOW);
    expect_lookup(1, 2'd2, target, asid, VMID_MAIN, 1'b1, 2'd2, new_ptr, "fill under load, rewritten key");
    expect_lookup(2, 2'd2, second, asid, VMID_MAIN, 1'b1, 2'd2, old_ptr + 36'h2, "fill under load, second key of the row");
    expect_lookup(3, 2'd2, third, asid, VMID_MAIN, 1'b1, 2'd2, old_ptr + 36'h3, "fill under load, third fill of the bank");
  endtask

  // Ten level-0 keys fill the upper array, then each is rewritten and every
  // walker looks up every key. Keys of the first two passes have every
  // identifier and tag bit set but one, those of the last two every bit clear
  // but one, and the second pass of each kind fills in reverse order, so each
  // entry holds keys of both kinds.
  task automatic test_upper_rewrite();
    for (int pass = 0; pass < 4; pass++) begin
      int done_cycles;
      bit [26:0] va [10];
      bit [15:0] asid [10];
      bit [15:0] vmid;
      bit [35:0] ptr [10];
      vmid = (pass < 2) ? 16'hFFFF : 16'h0000;
      for (int k = 0; k < 10; k++) begin
        va[k] = {(pass < 2) ? 9'h1FF : 9'h000, 18'h0};
        asid[k] = (pass < 2) ? ~(16'h1 << k) : (16'h1 << k);
        ptr[k] = 36'hA_0000 + 36'(16 * pass + k);
      end
      invalidate(2'd3, 16'h0, 16'h0, 27'h0, done_cycles);
      for (int i = 0; i < 10; i++) begin
        int k;
        k = (pass % 2 == 0) ? i : 9 - i;
        fill_entry(k % 4, 2'd0, va[k], asid[k], vmid, 1'b0, 36'h5_5555, 5'h1);
      end
      for (int k = 0; k < 10; k++)
        fill_entry((k + 1) % 4, 2'd0, va[k], asid[k], vmid, 1'b0, ptr[k], 5'h2);
      wait_cycles(FILL_WINDOW);
      for (int w = 0; w < 4; w++)
        for (int k = 0; k < 10; k++)
          expect_lookup(w, 2'd0, va[k], asid[k], vmid, 1'b1, 2'd0, ptr[k], $sformatf("rewritten level-0 key %0d, pass %0d", k, pass));
    end
  endtask

  // REPLACEMENT
  // Key k of one bank row, each in its own 1 GB region. The keys are level-2
  // entries of one ASID, and key k's pointer is 0x9_0000 + 16 * bank + k.
  localparam bit [15:0] REPLACEMENT_ASID = 16'h0D0D;

  function automatic bit [26:0] row_key(bit [2:0] bank, bit [5:0] row, int k);
    return va_in_bank(bank, row, 9'h140 + 9'(k), 9'h0C3 + 9'(7 * k));
  endfunction

  function automatic bit [35:0] row_key_ptr(bit [2:0] bank, int k);
    return 36'h9_0000 + 36'(16 * bank) + 36'(k);
  endfunction

  // The fill's own lookup misses, since the key is not in the row, so it
  // marks no way.
  task automatic fill_row_key(bit [2:0] bank, bit [5:0] row, int k);
    fill_entry(k % 4, 2'd2, row_key(bank, row, k), REPLACEMENT_ASID, VMID_MAIN, 1'b0, row_key_ptr(bank, k), 5'h9);
    wait_cycles(FILL_WINDOW);
  endtask

  // A hit marks the key's way as the row's last hit.
  task automatic expect_row_key(bit [2:0] bank, bit [5:0] row, int k, bit present, string what);
    expect_lookup((k + 1) % 4, 2'd2, row_key(bank, row, k), REPLACEMENT_ASID, VMID_MAIN, present, 2'd2,
                  present ? row_key_ptr(bank, k) : 36'h0, $sformatf("%s, bank %0d row %0d key %0d", what, bank, row, k));
  endtask

  // Keys 0 to 2 into a row that an init has cleared, with no hit between:
  // key 0 takes way 0, key 1 way 1, and key 2 the way after the cleared bit,
  // way 1.
  task automatic check_row_after_init(bit [2:0] bank, bit [5:0] row, string what);
    for (int k = 0; k < 3; k++)
      fill_row_key(bank, row, k);
    expect_row_key(bank, row, 1, 1'b0, what);
    expect_row_key(bank, row, 0, 1'b1, what);
    expect_row_key(bank, row, 2, 1'b1, what);
  endtask

  // In each bank: the way of the last hit stays and fills take the other
  // way; fills leave the bit alone; a way removed by a sweep is free even
  // when the bit names it; and of two fills of one row accepted in
  // consecutive cycles, the second merges into the row that the first wrote.
  // Each bank runs it on a row and on the row's complement, so that every
  // row address bit is seen set and clear, and a hit recorded in the wrong
  // row changes a victim.
  task automatic test_replacement();
    for (int b = 0; b < 8; b++)
      for (int side = 0; side < 2; side++) begin
        bit [5:0] row;
        row = 6'(5 + 7 * b);
        replacement_row(3'(b), (side == 0) ? row : ~row);
      end
  endtask

  task automatic replacement_row(bit [2:0] bank, bit [5:0] row);
    int done_cycles;
    invalidate(2'd3, 16'h0, 16'h0, 27'h0, done_cycles);
    fill_row_key(bank, row, 0);
    fill_row_key(bank, row, 1);
    expect_row_key(bank, row, 0, 1'b1, "two keys in a row");
    expect_row_key(bank, row, 1, 1'b1, "two keys in a row");
    expect_row_key(bank, row, 0, 1'b1, "two keys in a row");
    // the last hit is key 0 in way 0, so keys 2 and 3 each take way 1
    fill_row_key(bank, row, 2);
    fill_row_key(bank, row, 3);
    expect_row_key(bank, row, 1, 1'b0, "replaced by key 2");
    expect_row_key(bank, row, 2, 1'b0, "replaced by key 3, fills leave the bit");
    expect_row_key(bank, row, 0, 1'b1, "kept by its hit");
    expect_row_key(bank, row, 3, 1'b1, "key 3 in way 1");
    // the last hit is key 3 in way 1
    fill_row_key(bank, row, 4);
    expect_row_key(bank, row, 0, 1'b0, "replaced by key 4");
    expect_row_key(bank, row, 4, 1'b1, "key 4 in way 0");
    expect_row_key(bank, row, 3, 1'b1, "kept by its hit");
    // key 3 in way 1 was hit last; a by-VA sweep removes it and key 5 takes its way
    invalidate(2'd2, VMID_MAIN, REPLACEMENT_ASID, row_key(bank, row, 3), done_cycles);
    fill_row_key(bank, row, 5);
    expect_row_key(bank, row, 3, 1'b0, "removed by the sweep");
    expect_row_key(bank, row, 4, 1'b1, "kept through the sweep and a fill");
    expect_row_key(bank, row, 5, 1'b1, "key 5 in the way that the sweep freed");
    // key 5 in way 1 is the last hit; the sweep removes it, so way 1 is free
    invalidate(2'd2, VMID_MAIN, REPLACEMENT_ASID, row_key(bank, row, 5), done_cycles);
    test_written_row_merge(bank, row);
  endtask

  // Keys 6 and 7 from two walkers, accepted in consecutive cycles, into a
  // row with key 4 in way 0, way 1 free and the bit on way 1. Key 6 takes the
  // free way. Key 7 reads the row that key 6 wrote, finds no free way and
  // takes way 0, so key 4 goes. Read from the row before key 6's write,
  // key 7 would have taken way 1 and removed key 6.
  task automatic test_written_row_merge(bit [2:0] bank, bit [5:0] row);
    int slots_used [2];
    int tags [2];
    longint accepted [2];
    longint at;
    response_t r;
    for (int i = 0; i < 2; i++) begin
      slots_used[i] = take_slot(i);
      wait_response(i, queue_lookup(i, slots_used[i], 2'd2, row_key(bank, row, 6 + i), REPLACEMENT_ASID, VMID_MAIN, 0), r);
    end
    wait_cycles(FILL_WINDOW);
    at = cycle + 4;
    for (int i = 0; i < 2; i++)
      tags[i] = queue_fill(i, slots_used[i], make_fill(2'd2, row_key(bank, row, 6 + i), REPLACEMENT_ASID, VMID_MAIN, 1'b0,
                                                       row_key_ptr(bank, 6 + i), 5'h9), at);
    for (int i = 0; i < 2; i++)
      wait_fill_accepted(tags[i], accepted[i]);
    if (accepted[0] != at || accepted[1] != at + 1)
      bench_error($sformatf("fills into a written row accepted at %0d and %0d, planned %0d and %0d", accepted[0], accepted[1], at, at + 1));
    wait_cycles(FILL_WINDOW);
    expect_row_key(bank, row, 4, 1'b0, "replaced by the second of two fills");
    expect_row_key(bank, row, 6, 1'b1, "first of two fills into a written row");
    expect_row_key(bank, row, 7, 1'b1, "second of two fills into a written row");
  endtask

  // Two bank fills to one row from two walkers, accepted in consecutive
  // cycles, so the second waits in the bank behind the first. With one key in
  // a full row the second rewrites the way that the first took and one of the
  // two older keys stays. With two keys in an empty row both stay. Under load,
  // lookups to the bank from every walker leave no free cycle after the
  // first one's merge, so each operation goes in its reserved cycle.
  task automatic test_parked_fills();
    bit [15:0] asid;
    asid = 16'h0B0B;
    for (int load = 0; load < 2; load++)
      for (int two_keys = 0; two_keys < 2; two_keys++) begin
        int done_cycles;
        int slots_used [2];
        int fill_tags [2];
        int tags [4][$];
        int kept;
        longint accepted [2];
        longint at;
        response_t r;
        bit [2:0] bank;
        bit [5:0] row;
        bit [26:0] first;
        bit [26:0] second;
        bit [26:0] older [2];
        bit [35:0] ptr [2];
        bank = 3'd3 + 3'(load);
        row = 6'd20 + 6'(two_keys);
        first = va_in_bank(bank, row, 9'h0B1, 9'h0B2);
        second = two_keys ? va_in_bank(bank, row, 9'h0B3, 9'h0B4) : first;
        older[0] = va_in_bank(bank, row, 9'h0B5, 9'h0B6);
        older[1] = va_in_bank(bank, row, 9'h0B7, 9'h0B8);
        ptr[0] = 36'h2_0001 + 36'(16 * load + 4 * two_keys);
        ptr[1] = ptr[0] + 36'h1;

        invalidate(2'd3, 16'h0, 16'h0, 27'h0, done_cycles);
        if (!two_keys) begin
          fill_entry(2, 2'd2, older[0], asid, VMID_MAIN, 1'b0, 36'h2_1000, 5'h1);
          fill_entry(3, 2'd2, older[1], asid, VMID_MAIN, 1'b0, 36'h2_1001, 5'h1);
        end
        for (int i = 0; i < 2; i++) begin
          slots_used[i] = take_slot(i);
          wait_response(i, queue_lookup(i, slots_used[i], 2'd2, (i == 0) ? first : second, asid, VMID_MAIN, 0), r);
        end
        wait_cycles(FILL_WINDOW);

        at = cycle + 4;
        fill_tags[0] = queue_fill(0, slots_used[0], make_fill(2'd2, first, asid, VMID_MAIN, 1'b0, ptr[0], 5'h2), at);
        fill_tags[1] = queue_fill(1, slots_used[1], make_fill(2'd2, second, asid, VMID_MAIN, 1'b0, ptr[1], 5'h3), at);

        // from the first one's merge on, every walker keeps the bank busy, walker 3 on the row itself
        if (load)
          for (int w = 0; w < 4; w++)
            for (int i = 0; i < 12; i++) begin
              bit [26:0] va;
              va = (w == 3 && i % 2 == 0) ? first : va_in_bank(bank, 6'(i + 12 * w + 8), 9'h0F0 + w[8:0], 9'h0F8);
              tags[w].push_back(queue_lookup(w, take_slot(w), 2'd2, va, asid, VMID_MAIN, at + 4));
            end
        for (int i = 0; i < 2; i++)
          wait_fill_accepted(fill_tags[i], accepted[i]);
        if (accepted[0] != at || accepted[1] != at + 1)
          bench_error($sformatf("parked fills accepted at %0d and %0d, planned %0d and %0d", accepted[0], accepted[1], at, at + 1));
        for (int w = 0; w < 4; w++)
          foreach (tags[w][i])
            wait_response(w, tags[w][i], r);
        wait_cycles(FILL_WINDOW);

        if (two_keys) begin
          expect_lookup(2, 2'd2, first, asid, VMID_MAIN, 1'b1, 2'd2, ptr[0], $sformatf("first of two keys, load %0d", load));
          expect_lookup(3, 2'd2, second, asid, VMID_MAIN, 1'b1, 2'd2, ptr[1], $sformatf("second of two keys, load %0d", load));
        end else begin
          expect_lookup(2, 2'd2, first, asid, VMID_MAIN, 1'b1, 2'd2, ptr[1], $sformatf("key filled twice, load %0d", load));
          kept = 0;
          for (int i = 0; i < 2; i++) begin
            lookup(3, 2'd2, older[i], asid, VMID_MAIN, r);
            if (r.hit)
              kept++;
          end
          if (kept != 1)
            bench_error($sformatf("key filled twice into a full row, load %0d: %0d of the two older keys left, one expected", load, kept));
        end
      end
  endtask

  function automatic string cycle_list(int cycles [$]);
    string text;
    text = "";
    foreach (cycles[i])
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", cycles[i])};
    return (cycles.size() == 0) ? "none" : text;
  endfunction

  // In each bank, a lone fill and then two fills accepted in consecutive
  // cycles, while walker 1 looks up that bank in every cycle. Lookups go
  // first until a fill operation has waited 4 cycles, and that operation then
  // takes the bank for one cycle, so each read and each write leaves exactly
  // one cycle without a response, at times that the fill's bounds fix. Both
  // keys are found afterwards.
  task automatic test_fill_gaps();
    bit [15:0] asid;
    asid = 16'h0D0D;
    for (int round = 0; round < 16; round++) begin
      int fills;
      int slots_used [2];
      int fill_tags [2];
      int tags [$];
      int gaps [$];
      bit ok;
      longint accepted [2];
      longint at;
      longint first;
      longint last;
      bit delivered [longint];
      response_t r;
      bit [2:0] bank;
      bit [26:0] key [2];
      bank = 3'(round);
      fills = 1 + round / 8;
      for (int i = 0; i < fills; i++) begin
        key[i] = va_in_bank(bank, 6'(50 + 2 * fills + i), 9'h0D1, 9'h0D2);
        slots_used[i] = take_slot(2 * i);
        wait_response(2 * i, queue_lookup(2 * i, slots_used[i], 2'd2, key[i], asid, VMID_MAIN, 0), r);
      end
      wait_cycles(FILL_WINDOW);

      at = cycle + 6;
      for (int i = 0; i < 64; i++)
        tags.push_back(queue_lookup(1, i % 32, 2'd2, va_in_bank(bank, 6'(i % 48), 9'h0F3, 9'h0F4), asid, VMID_MAIN, at));
      for (int i = 0; i < fills; i++)
        fill_tags[i] = queue_fill(2 * i, slots_used[i], make_fill(2'd2, key[i], asid, VMID_MAIN, 1'b0, 36'h2_5000 + 36'(4 * round + i), 5'h6),
                                  at + 16);
      foreach (tags[i]) begin
        wait_response(1, tags[i], r);
        delivered[r.delivered] = 1;
        if (i == 0)
          first = r.delivered;
        last = r.delivered;
      end
      for (int i = 0; i < fills; i++)
        wait_fill_accepted(fill_tags[i], accepted[i]);
      if (fills == 2 && accepted[1] != accepted[0] + 1)
        bench_error($sformatf("two fills to bank %0d accepted %0d cycles apart, planned 1", bank, accepted[1] - accepted[0]));
      for (longint c = first; c <= last; c++)
        if (!delivered.exists(c))
          gaps.push_back(int'(c - accepted[0]));

      // A read that waits 4 cycles from a+3 at the earliest goes in a+7. It
      // must go by a+8, since the write waits 4 more after the merge and comes
      // by a+14. The second fill reads after that write, and is written by
      // a+25, 11 cycles after the first one's latest write. The response of
      // the lookup held back is missing 4 cycles after each operation.
      ok = gaps.size() == 2 * fills && gaps[0] >= 11 && gaps[0] <= 12 && gaps[1] == gaps[0] + 6;
      if (ok && fills == 2)
        ok = gaps[2] > gaps[1] && gaps[2] <= 23 && gaps[3] == gaps[2] + 6;
      $display("%0d fills to bank %0d busy with lookups: cycles without a response %s after the first fill's acceptance", fills, bank,
               cycle_list(gaps));
      if (!ok)
        bench_error($sformatf("%0d fills to bank %0d busy with lookups: cycles without a response %s after the first fill's acceptance",
                              fills, bank, cycle_list(gaps)));
      wait_cycles(FILL_WINDOW);
      for (int i = 0; i < fills; i++)
        expect_lookup(3, 2'd2, key[i], asid, VMID_MAIN, 1'b1, 2'd2, 36'h2_5000 + 36'(4 * round + i),
                      $sformatf("fill %0d of %0d to bank %0d busy with lookups", i + 1, fills, bank));
    end
  endtask

  // Two bank fills to one bank accepted in consecutive cycles and an
  // invalidation that matches neither, accepted 2 to 7 cycles after the
  // first. The second is parked in the bank from the fourth cycle and is
  // never written. The first is written from the end of the fifth cycle on,
  // so it is dropped when the invalidation comes by the fourth.
  task automatic test_parked_fill_dropped();
    bit [15:0] asid;
    asid = 16'h0C0C;
    for (int offset = 2; offset <= 7; offset++) begin
      int done_cycles;
      int accepts;
      int slots_used [2];
      int fill_tags [2];
      longint accepted [2];
      longint at;
      response_t r;
      bit [26:0] va [2];
      va[0] = va_in_bank(3'd6, 6'd33, 9'h0C1, 9'h0C2 + offset[8:0]);
      va[1] = va_in_bank(3'd6, 6'd34, 9'h0C3, 9'h0C4 + offset[8:0]);
      for (int i = 0; i < 2; i++) begin
        slots_used[i] = take_slot(i);
        wait_response(i, queue_lookup(i, slots_used[i], 2'd2, va[i], asid, VMID_MAIN, 0), r);
      end
      wait_cycles(8);
      accepts = mnt_accepts.size();
      at = cycle + 4;
      for (int i = 0; i < 2; i++)
        fill_tags[i] = queue_fill(i, slots_used[i], make_fill(2'd2, va[i], asid, VMID_MAIN, 1'b0, 36'h3_0000 + 36'(2 * offset + i), 5'h5), at);
      queue_inval(2'd1, VMID_OTHER, 16'h0, 27'h0, at + offset);
      for (int i = 0; i < 2; i++)
        wait_fill_accepted(fill_tags[i], accepted[i]);
      while (mnt_dones.size() <= accepts)
        @(posedge core_clk);
      if (accepted[0] != at || accepted[1] != at + 1 || mnt_accepts[accepts] != at + offset)
        bench_error($sformatf("fills at %0d and %0d and invalidation at %0d, planned %0d, %0d and %0d", accepted[0], accepted[1],
                              mnt_accepts[accepts], at, at + 1, at + offset));
      wait_cycles(FILL_WINDOW);
      expect_lookup(3, 2'd2, va[1], asid, VMID_MAIN, 1'b0, 2'd2, 36'h0,
                    $sformatf("parked fill with an invalidation %0d cycles after the first fill", offset));
      if (offset <= 4)
        expect_lookup(2, 2'd2, va[0], asid, VMID_MAIN, 1'b0, 2'd2, 36'h0,
                      $sformatf("first fill with an invalidation %0d cycles after it", offset));
      else begin
        lookup(2, 2'd2, va[0], asid, VMID_MAIN, r);
        $display("parked fill dropped: invalidation %0d cycles after the first fill, first fill %0s", offset,
                 r.hit ? "written" : "dropped");
      end
    end
  endtask

  // A bank fill that waits at the age limit while walker 1 looks up its bank
  // in every cycle, and an invalidation that matches nothing accepted 4 to 14
  // cycles after the fill. The read waits 4 cycles and goes in the 7th cycle
  // after the fill's acceptance, and the write waits 4 more and goes in the
  // 13th, so the flush in the cycle after the invalidation's acceptance meets
  // the fill waiting, reserving its bank or going. The fill is dropped when
  // the invalidation comes by the 12th cycle and written when it comes from
  // the 13th. Every lookup is answered, and a second fill under the same load
  // after the sweep is written. Every bank meets the flush in the cycles in
  // which its read and its write reserve it.
  task automatic test_fill_dropped_at_limit();
    for (int offset = 4; offset <= 14; offset++)
      if (offset != 6 && offset != 12)
        fill_dropped_round(3'(offset), offset);
    for (int bank = 0; bank < 8; bank++) begin
      fill_dropped_round(bank[2:0], 6);
      fill_dropped_round(bank[2:0], 12);
    end
  endtask

  task automatic fill_dropped_round(bit [2:0] bank, int offset);
    int accepts;
    int slot;
    int fill_tag;
    int tags [$];
    longint accepted;
    longint at;
    response_t r;
    bit [15:0] asid;
    bit [26:0] key [2];
    bit [35:0] ptr [2];
    asid = 16'h0F0F;
    for (int i = 0; i < 2; i++) begin
      key[i] = va_in_bank(bank, 6'(58 + i), 9'h0F5 + 9'(2 * i), 9'h0F6 + 9'(offset));
      ptr[i] = 36'h4_0000 + 36'(256 * bank) + 36'(2 * offset + i);
    end
    slot = take_slot(0);
    wait_response(0, queue_lookup(0, slot, 2'd2, key[0], asid, VMID_MAIN, 0), r);
    wait_cycles(8);

    accepts = mnt_accepts.size();
    at = cycle + 6;
    for (int i = 0; i < 32; i++)
      tags.push_back(queue_lookup(1, i, 2'd2, va_in_bank(bank, 6'(i), 9'h0F3, 9'h0F4), asid, VMID_MAIN, at));
    fill_tag = queue_fill(0, slot, make_fill(2'd2, key[0], asid, VMID_MAIN, 1'b0, ptr[0], 5'h7), at + 8);
    queue_inval(2'd1, VMID_OTHER, 16'h0, 27'h0, at + 8 + offset);
    wait_fill_accepted(fill_tag, accepted);
    foreach (tags[i])
      wait_response(1, tags[i], r);
    while (mnt_dones.size() <= accepts)
      @(posedge core_clk);
    if (accepted != at + 8 || mnt_accepts[accepts] != at + 8 + offset)
      bench_error($sformatf("fill at %0d and invalidation at %0d, planned %0d and %0d", accepted, mnt_accepts[accepts],
                            at + 8, at + 8 + offset));
    wait_cycles(FILL_WINDOW);
    if (offset <= 12)
      expect_lookup(3, 2'd2, key[0], asid, VMID_MAIN, 1'b0, 2'd2, 36'h0,
                    $sformatf("fill to bank %0d under load, invalidation %0d cycles after it", bank, offset));
    else
      expect_lookup(3, 2'd2, key[0], asid, VMID_MAIN, 1'b1, 2'd2, ptr[0],
                    $sformatf("fill to bank %0d under load, invalidation %0d cycles after it", bank, offset));

    // the slot's walk began before the invalidation, so the second fill takes a new lookup
    slot = take_slot(2);
    wait_response(2, queue_lookup(2, slot, 2'd2, key[1], asid, VMID_MAIN, 0), r);
    at = cycle + 6;
    tags.delete();
    for (int i = 0; i < 32; i++)
      tags.push_back(queue_lookup(1, i, 2'd2, va_in_bank(bank, 6'(i), 9'h0F3, 9'h0F4), asid, VMID_MAIN, at));
    fill_tag = queue_fill(2, slot, make_fill(2'd2, key[1], asid, VMID_MAIN, 1'b0, ptr[1], 5'h7), at + 8);
    wait_fill_accepted(fill_tag, accepted);
    foreach (tags[i])
      wait_response(1, tags[i], r);
    wait_cycles(FILL_WINDOW);
    expect_lookup(3, 2'd2, key[1], asid, VMID_MAIN, 1'b1, 2'd2, ptr[1],
                  $sformatf("fill to bank %0d under load after a fill dropped %0d cycles after its acceptance", bank, offset));
  endtask

  // A stale fill queued behind others, its slot reused right after it was accepted.
  task automatic test_stale_in_queue();
    int done_cycles;
    bit [15:0] asid;
    asid = 16'h0A0A;
    for (int gap = 1; gap <= 4; gap++) begin
      int slot_stale;
      int slot_busy;
      int tags [$];
      longint at;
      longint accepted_stale;
      response_t r;
      bit [26:0] base;
      bit [26:0] stale_va;
      base = {9'h055, 9'h066, 9'h077 + 9'h008 * gap[8:0]};
      stale_va = base ^ 27'h0_0100;
      slot_stale = take_slot(1);
      wait_response(1, queue_lookup(1, slot_stale, 2'd2, stale_va, asid, VMID_MAIN, 0), r);
      invalidate(2'd0, VMID_OTHER, 16'h0BAD, 27'h0, done_cycles);
      slot_busy = take_slot(0);
      wait_response(0, queue_lookup(0, slot_busy, 2'd2, base, asid, VMID_MAIN, 0), r);
      at = cycle + 4;
      tags.push_back(queue_fill(0, slot_busy, make_fill(2'd2, base, asid, VMID_MAIN, 1'b0, 36'h5_0000 + gap, 5'h1), at));
      tags.push_back(queue_fill(0, slot_busy, make_fill(2'd2, base ^ 27'h0_0040, asid, VMID_MAIN, 1'b0, 36'h5_1000 + gap, 5'h1), at));
      tags.push_back(queue_fill(1, slot_stale, make_fill(2'd2, stale_va, asid, VMID_MAIN, 1'b0, 36'h5_2000 + gap, 5'h1), at));
      // the walker reuses the slot once the fill was accepted
      begin
        int tag;
        tag = queue_lookup(1, slot_stale, 2'd2, stale_va, asid, VMID_MAIN, 0);
        lookup_queue[1][lookup_queue[1].size() - 1].after_fill = tags[2];
        lookup_queue[1][lookup_queue[1].size() - 1].after_gap = gap;
        wait_fill_accepted(tags[2], accepted_stale);
        wait_response(1, tag, r);
      end
      if (r.accepted != accepted_stale + gap)
        bench_error($sformatf("reuse lookup accepted %0d cycles after the stale fill, planned %0d", r.accepted - accepted_stale, gap));
      wait_fill_accepted(tags[0], at);
      wait_fill_accepted(tags[1], at);
      wait_cycles(FILL_WINDOW);
      expect_lookup(2, 2'd2, stale_va, asid, VMID_MAIN, 1'b0, 2'd2, 36'h0, $sformatf("stale fill queued, slot reused after %0d", gap));
      expect_lookup(3, 2'd2, base, asid, VMID_MAIN, 1'b1, 2'd2, 36'h5_0000 + gap, "fill ahead of the stale one");
    end
  endtask

  // Hint words applied to fills.
  task automatic test_hint_fills();
    int done_cycles;
    bit [15:0] asid;
    bit [15:0] other_asid;
    bit [15:0] alias_asid;
    bit [26:0] region;
    bit [7:0] index;
    bit [31:0] readback;
    asid = 16'h0C0D;
    other_asid = 16'h0C0E;
    region = {9'h0E1, 9'h0E2, 9'h0E3};
    index = hint_index(VMID_MAIN, asid);
    // an identifier with the same index but another tag
    alias_asid = {asid[15:8] ^ 8'h01, asid[7:0] ^ 8'h01};

    invalidate(2'd3, 16'h0, 16'h0, 27'h0, done_cycles);
    ahb_write({2'b00, index, 2'b00}, hint_word(VMID_MAIN, asid, 3'b100));
    ahb_read({2'b00, index, 2'b00}, readback);
    fill_entry(0, 2'd2, region, asid, VMID_MAIN, 1'b0, 36'h7_0002, 5'h2);
    fill_entry(0, 2'd1, region, asid, VMID_MAIN, 1'b0, 36'h7_0001, 5'h1);
    fill_entry(1, 2'd2, region ^ 27'h0_0020, alias_asid, VMID_MAIN, 1'b0, 36'h7_1002, 5'h2);
    wait_cycles(FILL_WINDOW);
    // level 2 was written shared: any ASID of the VMID finds it, ASID field cleared
    expect_lookup(2, 2'd2, region, other_asid, VMID_MAIN, 1'b1, 2'd2, 36'h7_0002, "hint shared at level 2");
    expect_lookup(3, 2'd1, region, other_asid, VMID_MAIN, 1'b0, 2'd1, 36'h0, "hint not shared at level 1");
    expect_lookup(3, 2'd1, region, asid, VMID_MAIN, 1'b1, 2'd1, 36'h7_0001, "level 1 of the hinted ASID");
    expect_lookup(2, 2'd2, region ^ 27'h0_0020, other_asid, VMID_MAIN, 1'b0, 2'd2, 36'h0, "hint of another tag");
    invalidate(2'd0, VMID_MAIN, asid, 27'h0, done_cycles);
    expect_lookup(1, 2'd2, region, asid, VMID_MAIN, 1'b1, 2'd2, 36'h7_0002, "hinted entry kept by by-ASID");
    expect_lookup(1, 2'd1, region, asid, VMID_MAIN, 1'b0, 2'd1, 36'h0, "private entry removed by by-ASID");
    ahb_write({2'b00, index, 2'b00}, 32'h0);
    invalidate(2'd3, 16'h0, 16'h0, 27'h0, done_cycles);
  endtask

  // MACRO ENABLES
  // The macro models count their enabled cycles at the rising edge, so the
  // bench reads the counts at the falling edge. Entries 0 to 7 are the bank
  // macros, 8 a 64x256 macro without a bank number in its path, 9 the hint
  // macro.
  typedef longint enables_t [10];

  task automatic read_enables(output enables_t counts);
    @(negedge core_clk);
    for (int b = 0; b < 9; b++)
      counts[b] = longint'(pwc_macro_enables::bank[b]);
    counts[9] = longint'(pwc_macro_enables::hint);
  endtask

  function automatic string enables_text(enables_t counts);
    string text;
    text = "banks";
    for (int b = 0; b < 8; b++)
      text = {text, $sformatf(" %0d", counts[b])};
    if (counts[8] != 0)
      text = {text, $sformatf(", without a bank number %0d", counts[8])};
    return {text, $sformatf(", hint %0d", counts[9])};
  endfunction

  task automatic check_enables(enables_t earlier, enables_t expected, string what);
    enables_t later;
    enables_t seen;
    read_enables(later);
    foreach (seen[i])
      seen[i] = later[i] - earlier[i];
    if (seen != expected)
      bench_error($sformatf("macro enables for %s: %s, expected %s", what, enables_text(seen), enables_text(expected)));
    else
      $display("macro enables for %s: %s", what, enables_text(seen));
  endtask

  // Enabled cycles of every macro against the specification's rule (Macro
  // enables): none in idle cycles, one read of its bank for a lookup of
  // level 1, 2 or 3 and none for level 0, a read and a write of its bank for
  // a bank fill, also for one that waits in the bank's second register, one
  // hint read for every fill that reaches the head of the fill queue without
  // waiting, one for an AHB access to a hint word and none for a register,
  // 64 reads and 64 writes in every bank for a sweep, whatever it matches,
  // and the init's 64 row writes in every bank and 256 hint writes.
  task automatic test_macro_enables();
    int done_cycles;
    int slot;
    int tags [$];
    bit [31:0] word;
    bit [26:0] va [6];
    bit [1:0] level [6];
    bit [8:0] hash;
    bit rows [int];
    longint at;
    enables_t earlier;
    enables_t expected;
    response_t r;
    bit [15:0] asid;
    asid = 16'h0E0E;

    invalidate(2'd3, 16'h0, 16'h0, 27'h0, done_cycles);
    wait_idle();

    read_enables(earlier);
    wait_cycles(100);
    expected = '{default: 0};
    check_enables(earlier, expected, "100 idle cycles");

    for (int b = 0; b < 8; b++) begin
      read_enables(earlier);
      lookup(b % 4, 2'd2, va_in_bank(b[2:0], 6'(7 * b), 9'h0E1, 9'h0E2), asid, VMID_MAIN, r);
      wait_cycles(4);
      expected = '{default: 0};
      expected[b] = 1;
      check_enables(earlier, expected, $sformatf("a level-2 lookup in bank %0d", b));
    end

    va[0] = {9'h0E3, 9'h0E4, 9'h0E1};
    read_enables(earlier);
    lookup(0, 2'd1, va[0], asid, VMID_MAIN, r);
    lookup(1, 2'd0, va[0], asid, VMID_MAIN, r);
    lookup(2, 2'd3, va[0], asid, VMID_MAIN, r);
    wait_cycles(4);
    expected = '{default: 0};
    hash = bank_hash(2'd1, va[0]);
    expected[hash[2:0]]++;
    hash = bank_hash(2'd2, va[0]);
    expected[hash[2:0]]++;
    check_enables(earlier, expected, "lookups of levels 1, 0 and 3");

    // level 2 to bank 3, level 1, two of level 2 to bank 5 accepted in
    // consecutive cycles, level 0 and level 3
    level = '{2'd2, 2'd1, 2'd2, 2'd2, 2'd0, 2'd3};
    va[0] = va_in_bank(3'd3, 6'd12, 9'h0E6, 9'h0E7);
    va[1] = {9'h0E8, 9'h0E9, 9'h0EA};
    va[2] = va_in_bank(3'd5, 6'd30, 9'h0EB, 9'h0EC);
    va[3] = va_in_bank(3'd5, 6'd31, 9'h0ED, 9'h0EE);
    va[4] = {9'h0EF, 18'h0};
    va[5] = va_in_bank(3'd6, 6'd2, 9'h0F1, 9'h0F2);
    for (int i = 0; i < 6; i++) begin
      if (i == 3)
        continue;
      slot = take_slot(i % 4);
      wait_response(i % 4, queue_lookup(i % 4, slot, level[i], va[i], asid, VMID_MAIN, 0), r);
      wait_cycles(4);
      read_enables(earlier);
      at = cycle + 4;
      tags.delete();
      tags.push_back(queue_fill(i % 4, slot, make_fill(level[i], va[i], asid, VMID_MAIN, 1'b0, 36'h6_0000 + 36'(i), 5'h3), at));
      if (i == 2)
        tags.push_back(queue_fill(i % 4, slot, make_fill(level[3], va[3], asid, VMID_MAIN, 1'b0, 36'h6_0003, 5'h3), at));
      foreach (tags[j])
        wait_fill_accepted(tags[j], at);
      wait_cycles(30);
      expected = '{default: 0};
      expected[9] = tags.size();
      for (int j = i; j < i + tags.size(); j++)
        if (level[j] == 2'd1 || level[j] == 2'd2) begin
          hash = bank_hash(level[j], va[j]);
          expected[hash[2:0]] += 2;
          rows[{hash[2:0], hash[8:3]}] = 1;
        end
      check_enables(earlier, expected, (i == 2) ? "two level-2 fills to bank 5" : $sformatf("a level-%0d fill", level[i]));
    end

    // a sweep that matches nothing, then one that clears the rows filled
    // above; each writes back every row that it reads
    read_enables(earlier);
    invalidate(2'd0, VMID_OTHER, 16'h0BAD, 27'h0, done_cycles);
    wait_cycles(4);
    expected = '{default: 128};
    expected[8] = 0;
    expected[9] = 0;
    check_enables(earlier, expected, "a sweep that matches nothing");
    read_enables(earlier);
    invalidate(2'd3, 16'h0, 16'h0, 27'h0, done_cycles);
    wait_cycles(4);
    check_enables(earlier, expected, $sformatf("an invalidation of all with %0d rows filled", rows.size()));

    read_enables(earlier);
    ahb_write(12'h168, 32'h0);
    ahb_read(12'h168, word);
    ahb_read(12'h400, word);
    ahb_read(12'h408, word);
    wait_cycles(4);
    expected = '{default: 0};
    expected[9] = 2;
    check_enables(earlier, expected, "an AHB write and read of a hint word and two register reads");

    read_enables(earlier);
    pulse_core_reset(4);
    wait_readies(1000, "after the core reset of the macro enable test");
    wait_cycles(4);
    expected = '{default: 64};
    expected[8] = 0;
    expected[9] = 256;
    check_enables(earlier, expected, "a core reset and its init");
  endtask

  // MBIST
  task automatic test_mbist();
    bit [63:0] status;
    int polls;
    enables_t enables_before;
    enables_t enables_expected;
    bit [26:0] region;
    bit [35:0] ptr;
    region = {9'h077, 9'h066, 9'h055};

    // something in the banks that BIST must wipe, and a row whose last hit is in way 1
    ptr = table_ptr(2'd2, region, VMID_MAIN, 16'h0001, epoch);
    fill_entry(0, 2'd2, region, 16'h0001, VMID_MAIN, 1'b0, ptr, 5'h1);
    ahb_write(12'h010, 32'h0123_4567);
    fill_row_key(3'd6, 6'd44, 0);
    fill_row_key(3'd6, 6'd44, 1);
    expect_row_key(3'd6, 6'd44, 1, 1'b1, "before BIST");

    tap_idle(2);
    check_idcode("after TAP reset");
    tap_instruction(4'h1);
    check_idcode("with IDCODE loaded");
    tap_bypass_check(4'hF);
    tap_bypass_check(4'h3);
    tap_pause_check();
    tap_instruction(4'h9);
    tap_data(28, 64'h0, status);
    if (status[11] || status[10])
      bench_error($sformatf("MBIST_STATUS %h before any BIST", status[27:0]));

    // start and poll
    bist_active = 1;
    all_ones_pulses = 0;
    mnt_done_pulses = 0;
    read_enables(enables_before);
    tap_instruction(4'h8);
    tap_data(2, 64'h1, status);
    ready_low_span = -1;
    tap_instruction(4'h9);
    polls = 0;
    do begin
      tap_data(28, 64'h0, status);
      polls++;
      if (polls == 1 && !status[11])
        bench_error($sformatf("MBIST_STATUS %h right after start, running expected", status[27:0]));
    end while (!status[10] && polls < 60);
    if (!status[10] || status[11] || !status[9] || status[8:0] != 9'h0)
      bench_error($sformatf("MBIST_STATUS %h at the end, done and pass expected", status[27:0]));
    figure_mbist = int'(status[27:12]);
    wait_readies(2000, "after BIST");
    // March C- runs 20 operations on each address, rows 0 to 63 of the bank macros, and the init follows
    enables_expected = '{default: 20 * 64 + 64};
    enables_expected[8] = 0;
    enables_expected[9] = 20 * 256 + 256;
    check_enables(enables_before, enables_expected, "a BIST run and its init");
    $display("MBIST_STATUS %h after %0d polls: %0d core cycles of March C-", status[27:0], polls, figure_mbist);
    $display("walker ready low for %0d core cycles from the start of BIST to the end of its init", ready_low_span);
    // Started with the block idle, a good part counts the 5,123 cycles of the BIST mux.
    if (status[27:0] != 28'h140_3600)
      bench_error($sformatf("MBIST_STATUS %h at the end of a run started with the block idle, 1403600 expected", status[27:0]));
    if (figure_mbist > 10000)
      bench_error($sformatf("MBIST run of %0d core cycles, over 10000", figure_mbist));
    if (all_ones_pulses != 0 || mnt_done_pulses != 0)
      bench_error($sformatf("BIST and its init gave %0d all-ones replays and %0d mnt_done pulses, none expected",
                            all_ones_pulses, mnt_done_pulses));
    tap_instruction(4'h8);
    tap_data(2, 64'h0, status);
    wait_cycles(20);
    bist_active = 0;
    wait_readies(400, "after BIST");
    wait_cycles(300);
    if (!req_ready[0])
      bench_error("BIST restarted after its start bit was cleared");

    // the block works again, with banks and hints cleared
    expect_lookup(1, 2'd2, region, 16'h0001, VMID_MAIN, 1'b0, 2'd2, 36'h0, "bank entry after BIST");
    begin
      bit [31:0] word;
      ahb_read(12'h010, word);
      if (word != 32'h0)
        bench_error($sformatf("hint word %h after BIST", word));
    end
    ptr = table_ptr(2'd2, region, VMID_MAIN, 16'h0001, epoch);
    fill_entry(2, 2'd2, region, 16'h0001, VMID_MAIN, 1'b0, ptr, 5'h1);
    wait_cycles(FILL_WINDOW);
    expect_lookup(3, 2'd2, region, 16'h0001, VMID_MAIN, 1'b1, 2'd2, ptr, "fill after BIST");
    check_row_after_init(3'd6, 6'd44, "replacement after BIST and its init");

    // abort
    bist_active = 1;
    tap_instruction(4'h8);
    tap_data(2, 64'h1, status);
    wait_cycles(300);
    if (req_ready[0])
      bench_error("second BIST did not start");
    tap_data(2, 64'h2, status);
    tap_instruction(4'h9);
    tap_data(28, 64'h0, status);
    if (status[11] || !status[10] || status[9] || status[27:12] == 16'h0 || status[27:12] >= 16'(figure_mbist))
      bench_error($sformatf("MBIST_STATUS %h after abort, done without pass and a partial cycle count expected", status[27:0]));
    tap_instruction(4'h8);
    tap_data(2, 64'h0, status);
    bist_active = 0;
    wait_readies(1000, "after BIST abort");
    fill_entry(2, 2'd2, region, 16'h0001, VMID_MAIN, 1'b0, ptr, 5'h1);
    wait_cycles(FILL_WINDOW);
    expect_lookup(3, 2'd2, region, 16'h0001, VMID_MAIN, 1'b1, 2'd2, ptr, "fill after BIST abort");
    test_abort_while_draining();
    test_bist_with_lookups();
    test_bist_in_init();
  endtask

  // BIST started through the TAP during the init that follows a core reset.
  // The start bit's update lands a planned number of cycles after the first
  // edge that samples core_rst_n high: twice in the init's row writes, once in
  // its hint clear, and in each of the last cycles of the clear before the
  // readies would rise. A hint write waits through it all.
  task automatic test_bist_in_init();
    int offsets [$];
    longint pulse [$];
    longint update [$];
    offsets = '{5, 30, 150};
    for (int k = 244; k <= 257; k++)
      offsets.push_back(k);
    foreach (offsets[k]) begin
      longint pulse_cycles;
      longint update_cycles;
      bist_start_in_init(offsets[k], k == 0, {2'b00, 8'(8'h60 + k), 2'b00}, 32'h3C00_0000 ^ (k << 8), pulse_cycles, update_cycles);
      pulse.push_back(pulse_cycles);
      update.push_back(update_cycles);
    end

    // The BIST takes the macros once the row writes are done, so the pulse does
    // not move with a start in them. After them it moves with the start.
    if (pulse[0] != pulse[1])
      bench_error($sformatf("BIST started in the init's row writes: all-ones replay %0d and %0d cycles after the release for starts %0d and %0d cycles after it",
                            pulse[0], pulse[1], update[0], update[1]));
    for (int k = 3; k < offsets.size(); k++)
      if (pulse[k] - update[k] != pulse[2] - update[2])
        bench_error($sformatf("BIST started %0d cycles after the release: all-ones replay %0d cycles after the start, %0d for a start %0d cycles after the release",
                              update[k], pulse[k] - update[k], pulse[2] - update[2], update[2]));
  endtask

  // A core reset whose release comes offset cycles ahead of the update of
  // the start bit. With first set, entries filled before the reset and an
  // invalidation that the reset cuts short are checked too.
  task automatic bist_start_in_init(int offset, bit first, bit [11:0] hint_address, bit [31:0] hint_data,
                                    output longint pulse_cycles, output longint update_cycles);
    bit [63:0] status;
    bit [31:0] data;
    bit error;
    int write_id;
    int periods;
    int accepts;
    int ones_before;
    int dones_before;
    longint released;
    longint update_cycle;
    longint pulse;
    longint deadline;
    real update_time;
    bit [26:0] region;
    bit [35:0] ptr;
    region = {9'h0A9, 9'h0BA, 9'h0CB};
    ptr = table_ptr(2'd2, region, VMID_MAIN, 16'h0001, epoch);

    if (first) begin
      fill_entry(0, 2'd2, region, 16'h0001, VMID_MAIN, 1'b0, ptr, 5'h1);
      fill_entry(1, 2'd0, region, 16'h0001, VMID_MAIN, 1'b0, ptr, 5'h2);
      ahb_write(hint_address ^ 12'h004, 32'h0BAD_0001);
    end
    tap_instruction(4'h8);
    tap_data(2, 64'h0, status);
    wait_cycles(20);
    accepts = mnt_accepts.size();
    ones_before = all_ones_pulses;

    // the update comes at the seventh rising edge of tck after the scan begins
    periods = int'(real'(offset + 50) * core_period / tck_period) + 1;
    @(posedge tck);
    update_time = $realtime + tck_period * (7 + periods);
    fork
      begin
        repeat (periods) @(posedge tck);
        tap_data(2, 64'h1, status);
      end
      begin
        repeat (periods) @(posedge tck);
        @(negedge tck);
        repeat (7) @(posedge tck);
        update_cycle = cycle;
      end
      begin
        // release half a core period before the edge offset cycles ahead of the update
        real edge_time;
        real release_time;
        @(posedge core_clk);
        edge_time = $realtime;
        release_time = edge_time + ($floor((update_time - edge_time) / core_period) + 0.5 - offset) * core_period;
        #(release_time - core_period * 44 - $realtime);
        if (first)
          queue_inval(2'd1, VMID_OTHER, 16'h0, 27'h0, 0);
        #(core_period * 40);
        bist_active = 1;
        dones_before = mnt_done_pulses;
        core_rst_n = 1'b0;
        #(core_period * 4);
        core_rst_n = 1'b1;
      end
    join
    released = core_release_cycle;
    update_cycles = update_cycle - released;
    if (update_cycles < offset - 1 || update_cycles > offset + 1)
      bench_error($sformatf("BIST start %0d cycles after the release of a core reset, planned %0d", update_cycles, offset));
    if (first && (mnt_accepts.size() != accepts + 1 || mnt_dones.size() != accepts))
      bench_error("BIST in the init: the invalidation was not cut short by the core reset");

    // a hint write that waits through the init, the BIST and the init after it
    while (cycle < released + 20)
      @(posedge core_clk);
    write_id = ahb_queue_transfer(1'b1, hint_address, 3'd2, hint_data, 1'b0);

    // running and not done in the middle of the run
    while (cycle < update_cycle + 1000)
      @(posedge core_clk);
    tap_instruction(4'h9);
    tap_data(28, 64'h0, status);
    if (!status[11] || status[10])
      bench_error($sformatf("MBIST_STATUS %h in a BIST started %0d cycles after the release of a core reset, running expected",
                            status[27:0], update_cycles));
    deadline = cycle + 8000;
    while (all_ones_cycle < released && cycle < deadline)
      @(posedge core_clk);
    pulse = all_ones_cycle;
    pulse_cycles = pulse - released;
    bist_active = 0;
    wait_cycles(2);
    $display("BIST started %0d cycles after the release of a core reset: all-ones replay %0d cycles after the release",
             update_cycles, pulse_cycles);

    // one all-ones replay with the owed mnt_done, after the BIST and an init
    if (pulse < released)
      bench_error($sformatf("BIST started %0d cycles after the release of a core reset: no all-ones replay", update_cycles));
    if (all_ones_pulses - ones_before != 1)
      bench_error($sformatf("BIST in the init: %0d all-ones replays", all_ones_pulses - ones_before));
    if (mnt_done_pulses - dones_before != 1)
      bench_error($sformatf("BIST in the init: %0d mnt_done pulses, one expected with the all-ones replay", mnt_done_pulses - dones_before));
    if (first && (mnt_dones.size() != accepts + 1 || mnt_dones[accepts] != pulse))
      bench_error("BIST in the init: the invalidation cut short by the core reset was not completed by the all-ones replay");
    // a run of 5,123 cycles and an init of 256 to 262 after the start or the row writes
    if (pulse_cycles - ((update_cycles > 64) ? update_cycles : 64) < 5123 + 256
        || pulse_cycles - ((update_cycles > 64) ? update_cycles : 64) > 5123 + 262 + 8)
      bench_error($sformatf("BIST started %0d cycles after the release of a core reset: all-ones replay %0d cycles after the release, not one BIST run and one init after the row writes",
                            update_cycles, pulse_cycles));

    // a full run that passes, the init done, and the write performed after the clear that follows it
    tap_data(28, 64'h0, status);
    if (status[27:0] != 28'h140_3600)
      bench_error($sformatf("MBIST_STATUS %h after a BIST started %0d cycles after the release of a core reset, 1403600 expected",
                            status[27:0], update_cycles));
    ahb_wait(write_id, data, error);
    if (error)
      bench_error($sformatf("hint write during a BIST started %0d cycles after the release of a core reset answered ERROR",
                            update_cycles));
    else if (ahb_last_finished < pulse - 4)
      bench_error($sformatf("hint write during a BIST started %0d cycles after the release of a core reset at %0d answered OKAY at %0d, before the init after the BIST ended with the all-ones replay at %0d",
                            update_cycles, released, ahb_last_finished, pulse));
    ahb_read(hint_address, data);
    if (data != hint_data)
      bench_error($sformatf("hint word %h after a write during a BIST started %0d cycles after the release of a core reset, %h written",
                            data, update_cycles, hint_data));
    ahb_read(12'h400, data);
    if (data[2:0] != 3'b001)
      bench_error($sformatf("STATUS %h after a BIST in the init, init done expected", data));

    // a start level still held high is not a new start
    wait_cycles(300);
    if (!req_ready[0] || !fill_ready || !mnt_ready)
      bench_error("readies low after a BIST in the init while its start bit is still set");
    tap_instruction(4'h8);
    tap_data(2, 64'h0, status);

    if (first) begin
      expect_lookup(2, 2'd2, region, 16'h0001, VMID_MAIN, 1'b0, 2'd2, 36'h0, "bank entry after a BIST in the init");
      expect_lookup(3, 2'd0, region, 16'h0001, VMID_MAIN, 1'b0, 2'd0, 36'h0, "level-0 entry after a BIST in the init");
      ahb_read(hint_address ^ 12'h004, data);
      if (data != 32'h0)
        bench_error($sformatf("hint word %h after a BIST in the init, zero expected", data));
      fill_entry(1, 2'd2, region, 16'h0001, VMID_MAIN, 1'b0, ptr, 5'h3);
      wait_cycles(FILL_WINDOW);
      expect_lookup(0, 2'd2, region, 16'h0001, VMID_MAIN, 1'b1, 2'd2, ptr, "fill after a BIST in the init");
    end
  endtask

  // All four walkers look up one bank entry in every cycle they can while a
  // BIST starts, so lookups wait at the scheduler when the readies fall.
  // Every lookup accepted before then is answered with the entry before the
  // BIST takes the macros, and the run passes as on an idle block.
  task automatic test_bist_with_lookups();
    bit [63:0] status;
    int polls;
    int checked;
    bit streaming;
    longint start_update;
    bit [35:0] ptr;
    bit [26:0] target;
    target = va_in_bank(3'd2, 6'd17, 9'h0A7, 9'h0B8);
    ptr = table_ptr(2'd2, target, VMID_MAIN, 16'h0001, epoch);
    fill_entry(0, 2'd2, target, 16'h0001, VMID_MAIN, 1'b0, ptr, 5'h1);
    wait_cycles(FILL_WINDOW);
    for (int w = 0; w < 4; w++)
      responses[w].delete();

    bist_active = 1;
    streaming = 1;
    tap_instruction(4'h8);
    fork
      tap_data(2, 64'h1, status);
      begin
        @(negedge tck);
        repeat (7) @(posedge tck);
        start_update = cycle;
        wait_cycles(12);
        streaming = 0;
      end
      begin
        int next [4];
        next = '{0, 0, 0, 0};
        while (streaming) begin
          for (int w = 0; w < 4; w++)
            if (directed_use[w][next[w]] == 0 && lookup_queue[w].size() < 2) begin
              void'(queue_lookup(w, next[w], 2'd2, target, 16'h0001, VMID_MAIN, 0));
              next[w] = (next[w] + 1) % 32;
            end
          @(posedge core_clk);
        end
      end
    join
    tap_instruction(4'h9);
    polls = 0;
    do begin
      tap_data(28, 64'h0, status);
      polls++;
    end while (!status[10] && polls < 60);
    if (status[27:0] != 28'h140_3600)
      bench_error($sformatf("MBIST_STATUS %h at the end of a run started under lookups, 1403600 expected", status[27:0]));
    tap_instruction(4'h8);
    tap_data(2, 64'h0, status);
    wait_readies(2000, "after a BIST started under lookups");
    wait_idle();
    bist_active = 0;

    checked = 0;
    for (int w = 0; w < 4; w++)
      foreach (responses[w][i])
        if (responses[w][i].accepted < start_update + 12) begin
          checked++;
          if (!responses[w][i].hit || responses[w][i].ptr != ptr || responses[w][i].delivered - responses[w][i].accepted > 40)
            bench_error($sformatf("walker %0d lookup accepted at %0d, %0d cycles before the BIST start reached the ports: hit %0d ptr %h, answered after %0d cycles",
                                  w, responses[w][i].accepted, start_update - responses[w][i].accepted, responses[w][i].hit,
                                  responses[w][i].ptr, responses[w][i].delivered - responses[w][i].accepted));
        end
    for (int w = 0; w < 4; w++)
      responses[w].delete();
    $display("BIST started under lookups: %0d lookups accepted before it answered", checked);
    if (checked < 100)
      bench_error("BIST started under lookups: too few lookups before the start");
  endtask

  // A BIST started as an invalidation is accepted waits for its sweep, and an
  // abort that reaches the core before the sweep ends stops it there. The run
  // ends with done and without pass, and the BIST mux was never selected.
  task automatic test_abort_while_draining();
    bit [63:0] status;
    int accepts;
    longint start_update;
    longint abort_update;
    bit [35:0] ptr;
    bit [26:0] region;
    region = {9'h079, 9'h068, 9'h057};
    accepts = mnt_accepts.size();
    bist_active = 1;
    tap_instruction(4'h8);
    fork
      tap_data(2, 64'h1, status);
      begin
        // the start level changes at the last rising edge of the scan
        @(negedge tck);
        repeat (7) @(posedge tck);
        start_update = cycle;
        queue_inval(2'd1, VMID_OTHER, 16'h0, 27'h0, 0);
      end
    join
    fork
      tap_data(2, 64'h2, status);
      begin
        @(negedge tck);
        repeat (7) @(posedge tck);
        abort_update = cycle;
      end
    join
    while (mnt_dones.size() <= accepts)
      @(posedge core_clk);
    $display("BIST start at cycle %0d, invalidation accepted at %0d and done at %0d, abort at %0d", start_update,
             mnt_accepts[accepts], mnt_dones[accepts], abort_update);
    if (mnt_accepts[accepts] > start_update + 2 || abort_update + 4 >= mnt_dones[accepts])
      bench_error("abort while draining: the invalidation or the abort came too late for the test");
    if (mnt_dones[accepts] - mnt_accepts[accepts] != 129)
      bench_error($sformatf("invalidation accepted as a BIST starts done %0d cycles after acceptance, 129 expected",
                            mnt_dones[accepts] - mnt_accepts[accepts]));
    tap_instruction(4'h9);
    tap_data(28, 64'h0, status);
    if (status[11] || !status[10] || status[9] || status[27:12] != 16'h0)
      bench_error($sformatf("MBIST_STATUS %h after an abort while the BIST waited for a sweep, done without pass and no cycles expected",
                            status[27:0]));
    tap_instruction(4'h8);
    tap_data(2, 64'h0, status);
    bist_active = 0;
    wait_readies(1000, "after a BIST aborted while it waited");
    ptr = table_ptr(2'd2, region, VMID_MAIN, 16'h0001, epoch);
    fill_entry(1, 2'd2, region, 16'h0001, VMID_MAIN, 1'b0, ptr, 5'h1);
    wait_cycles(FILL_WINDOW);
    expect_lookup(0, 2'd2, region, 16'h0001, VMID_MAIN, 1'b1, 2'd2, ptr, "fill after a BIST aborted while it waited");
  endtask

  // BIST AS THE NOTE GIVES IT
  // The note's steps as TMS and TDI strings in the order they are sent, one
  // character per TCK cycle. TDO is sampled at every rising edge.
  localparam string NOTE_TO_IDLE_TMS = "0";
  localparam string NOTE_IR_TMS = "1100000110";
  localparam string NOTE_IR_CTRL_TDI = "0000000100";
  localparam string NOTE_IR_STATUS_TDI = "0000100100";
  localparam string NOTE_CTRL_TMS = "1000110";
  localparam string NOTE_START_TDI = "0001000";
  localparam string NOTE_STOP_TDI = "0000000";
  localparam string NOTE_IDCODE_TMS = "1000000000000000000000000000000000110";
  localparam int    NOTE_WAIT_TCK = 310;
  localparam int    NOTE_STATUS_FIRST_TCK = 4;    // TCK cycle of bit 0 in a DR scan
  localparam bit [27:0] NOTE_STATUS_PASS = 28'h140_3600;
  localparam bit [27:0] NOTE_STATUS_FAIL = 28'h140_3400;

  function automatic string repeat_text(string text, int count);
    string result;
    result = "";
    for (int i = 0; i < count; i++)
      result = {result, text};
    return result;
  endfunction

  // Step 7: Capture-DR, 28 shifts, Exit1-DR, Update-DR, Run-Test/Idle
  function automatic string status_scan_text();
    return {"100", repeat_text("0", 27), "110"};
  endfunction

  task automatic note_send(string mode_select, string data_in, output bit [63:0] data_out);
    data_out = 0;
    for (int i = 0; i < mode_select.len(); i++) begin
      bit bit_out;
      tap_step(mode_select[i] == "1", data_in.len() > i && data_in[i] == "1", bit_out);
      if (i < 64)
        data_out[i] = bit_out;
    end
  endtask

  function automatic bit [27:0] note_status(bit [63:0] sampled);
    return sampled[NOTE_STATUS_FIRST_TCK - 1 +: 28];
  endfunction

  // Steps 3 to 7 of the note from Run-Test/Idle: start, wait, read. The
  // status DR scan is 33 TCK cycles, status bit i sampled in cycle 4 + i.
  task automatic note_run(int wait_tck, output bit [27:0] status);
    bit [63:0] unused;
    bit [63:0] sampled;
    note_send(NOTE_IR_TMS, NOTE_IR_CTRL_TDI, unused);
    note_send(NOTE_CTRL_TMS, NOTE_START_TDI, unused);
    note_send(NOTE_IR_TMS, NOTE_IR_STATUS_TDI, unused);
    note_send(repeat_text("0", wait_tck), "", unused);
    note_send(status_scan_text(), "", sampled);
    status = note_status(sampled);
  endtask

  // Steps 8 and 9: start written low
  task automatic note_stop();
    bit [63:0] unused;
    note_send(NOTE_IR_TMS, NOTE_IR_CTRL_TDI, unused);
    note_send(NOTE_CTRL_TMS, NOTE_STOP_TDI, unused);
  endtask

  // Fail bits that the macro models' defect plusargs give for a BIST run
  // (1 is the first), by the schedule that the models follow
  function automatic bit [8:0] defect_fail(int run);
    string kind_text;
    string macro_text;
    int after;
    int step;
    int target;
    if (!$value$plusargs("sram_defect=%s", kind_text))
      return 9'h0;
    if (!$value$plusargs("sram_defect_macro=%s", macro_text))
      return 9'h0;
    if (!$value$plusargs("sram_defect_after=%d", after))
      after = 0;
    step = run - after - 1;
    if (step < 0)
      return 9'h0;
    target = -1;
    if (macro_text == "each")
      target = step % 9;
    else if (macro_text.len() == 1 && macro_text[0] inside {["0":"8"]})
      target = macro_text[0] - "0";
    else
      for (int i = 0; i + 4 <= macro_text.len(); i++) begin
        if (macro_text.substr(i, i + 3) == "hint")
          target = 8;
        if (i + 4 < macro_text.len() && macro_text.substr(i, i + 3) == "bank" && macro_text[i + 4] inside {["0":"7"]})
          target = macro_text[i + 4] - "0";
      end
    if (target < 0)
      bench_error($sformatf("+sram_defect_macro=%s names no macro that the bench knows", macro_text));
    return (target < 0) ? 9'h0 : 9'h1 << target;
  endfunction

  function automatic string defect_kind(int run);
    string kind_text;
    int after;
    if (!$value$plusargs("sram_defect=%s", kind_text))
      return "no";
    if (!$value$plusargs("sram_defect_after=%d", after))
      after = 0;
    if (run <= after)
      return "no";
    if (kind_text == "each")
      case (((run - after - 1) / 9) % 3)
        0: return "stuck";
        1: return "address";
        default: return "coupling";
      endcase
    return kind_text;
  endfunction

  // BIST THROUGH THE TAP
  // The note's sequence from a TAP reset: IDCODE, a run that passes, a run in
  // which the defect of the plusargs fails one macro, then a TAP reset, a core
  // reset and an AHB reset each in the middle of a run.
  task automatic test_bist_note();
    bit [63:0] sampled;
    bit [27:0] status;
    bit [27:0] failing;
    failing = NOTE_STATUS_FAIL | 28'(defect_fail(2));
    if (defect_fail(1) != 9'h0 || defect_fail(2) == 9'h0)
      bench_error("the note's run needs a defect that spares the first BIST run and fails the second");
    bist_active = 1;

    // steps 1 and 2, and IDCODE
    trst_n = 1'b0;
    #(tck_period);
    trst_n = 1'b1;
    note_send(NOTE_TO_IDLE_TMS, "", sampled);
    note_send(NOTE_IDCODE_TMS, "", sampled);
    if (sampled[NOTE_STATUS_FIRST_TCK - 1 +: 32] != 32'h0B5C_1001)
      bench_error($sformatf("IDCODE %h after the note's TAP reset", sampled[NOTE_STATUS_FIRST_TCK - 1 +: 32]));

    // steps 3 to 9, good part
    note_run(NOTE_WAIT_TCK, status);
    note_stop();
    $display("note, first run: MBIST_STATUS %h", status);
    if (status != NOTE_STATUS_PASS)
      bench_error($sformatf("note, first run: MBIST_STATUS %h, %h expected for a good part", status, NOTE_STATUS_PASS));

    // steps 3 to 9, one macro failing
    note_run(NOTE_WAIT_TCK, status);
    note_stop();
    $display("note, second run with a %s defect: MBIST_STATUS %h", defect_kind(2), status);
    if (status != failing)
      bench_error($sformatf("note, second run: MBIST_STATUS %h, %h expected", status, failing));

    // A TAP reset 100 TCK cycles into a run clears the held result, and the
    // run goes on to its end.
    note_send(NOTE_IR_TMS, NOTE_IR_CTRL_TDI, sampled);
    note_send(NOTE_CTRL_TMS, NOTE_START_TDI, sampled);
    note_send(repeat_text("0", 100), "", sampled);
    trst_n = 1'b0;
    #(tck_period);
    trst_n = 1'b1;
    note_send(NOTE_TO_IDLE_TMS, "", sampled);
    note_send(NOTE_IR_TMS, NOTE_IR_STATUS_TDI, sampled);
    note_send(status_scan_text(), "", sampled);
    status = note_status(sampled);
    if (status != 28'h000_0800)
      bench_error($sformatf("note, TAP reset in a run: MBIST_STATUS %h right after it, 0000800 (running) expected", status));
    note_send(repeat_text("0", NOTE_WAIT_TCK - 130), "", sampled);
    note_send(status_scan_text(), "", sampled);
    status = note_status(sampled);
    $display("note, TAP reset in a run: MBIST_STATUS %h at its end", status);
    if (status != failing)
      bench_error($sformatf("note, TAP reset in a run: MBIST_STATUS %h at its end, %h expected", status, failing));

    // A core reset 100 TCK cycles into a run stops it: running and done read
    // 0, and the next run starts from start written low and then high.
    note_send(NOTE_IR_TMS, NOTE_IR_CTRL_TDI, sampled);
    note_send(NOTE_CTRL_TMS, NOTE_START_TDI, sampled);
    note_send(repeat_text("0", 100), "", sampled);
    pulse_core_reset(4);
    note_send(NOTE_IR_TMS, NOTE_IR_STATUS_TDI, sampled);
    note_send(repeat_text("0", 20), "", sampled);
    note_send(status_scan_text(), "", sampled);
    status = note_status(sampled);
    $display("note, core reset in a run: MBIST_STATUS %h", status);
    if (status[11:10] != 2'b00)
      bench_error($sformatf("note, core reset in a run: MBIST_STATUS %h, running and done low expected", status));
    note_stop();
    wait_readies(1000, "after a core reset in a BIST run");

    // An AHB reset 100 TCK cycles into a run leaves it alone.
    note_send(NOTE_IR_TMS, NOTE_IR_CTRL_TDI, sampled);
    note_send(NOTE_CTRL_TMS, NOTE_START_TDI, sampled);
    note_send(repeat_text("0", 100), "", sampled);
    pulse_ahb_reset(4);
    note_send(NOTE_IR_TMS, NOTE_IR_STATUS_TDI, sampled);
    note_send(repeat_text("0", NOTE_WAIT_TCK - 100), "", sampled);
    note_send(status_scan_text(), "", sampled);
    status = note_status(sampled);
    $display("note, AHB reset in a run: MBIST_STATUS %h", status);
    if (status != failing)
      bench_error($sformatf("note, AHB reset in a run: MBIST_STATUS %h, %h expected", status, failing));
    note_stop();
    wait_readies(1000, "after the note's runs");
    bist_active = 0;
  endtask

  // MBIST WITH DEFECTS
  // The macro models carry the defects of the plusargs: with each kind and
  // each macro, the 27 runs put a stuck bit, an address fault and a coupling
  // into every macro in turn. Each run must fail exactly that macro, in 5,123
  // core cycles.
  task automatic test_bist_defects();
    int runs;
    int failed_right;
    string macro_text;
    string kind_text;
    runs = 1;
    if ($value$plusargs("sram_defect_macro=%s", macro_text) && macro_text == "each")
      runs = ($value$plusargs("sram_defect=%s", kind_text) && kind_text == "each") ? 27 : 9;
    failed_right = 0;
    bist_active = 1;
    begin
      bit [63:0] unused;
      note_send(NOTE_TO_IDLE_TMS, "", unused);
    end
    for (int run = 1; run <= runs; run++) begin
      bit [27:0] status;
      bit [27:0] expected;
      bit [8:0] fail;
      fail = defect_fail(run);
      expected = (fail == 9'h0) ? NOTE_STATUS_PASS : NOTE_STATUS_FAIL | 28'(fail);
      note_run(NOTE_WAIT_TCK, status);
      note_stop();
      $display("BIST run %0d, %s defect, fail bits %b: MBIST_STATUS %h, %0d core cycles", run, defect_kind(run),
               status[8:0], status, status[27:12]);
      if (status != expected)
        bench_error($sformatf("BIST run %0d with a %s defect: MBIST_STATUS %h, %h expected", run, defect_kind(run),
                              status, expected));
      else
        failed_right++;
      if (status[27:12] > 16'd10000)
        bench_error($sformatf("BIST run %0d took %0d core cycles, over 10000", run, status[27:12]));
    end
    wait_readies(1000, "after the last BIST");
    bist_active = 0;
    $display("BIST runs with the status expected: %0d of %0d", failed_right, runs);
  endtask

  // Scans through Pause-IR and Pause-DR keep their bits, and a DR scan that
  // leaves Capture-DR for Exit1-DR shifts nothing.
  task automatic tap_pause_check();
    bit [63:0] out;
    bit unused;
    tap_scan_paused(1'b1, 4, 1, 64'h1, out);
    if (out[1:0] != 2'b01)
      bench_error($sformatf("IR capture %b through Pause-IR", out[3:0]));
    tap_scan_paused(1'b0, 32, 12, 64'h0, out);
    if (out[31:0] != 32'h0B5C_1001)
      bench_error($sformatf("IDCODE %h through Pause-DR", out[31:0]));
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    check_idcode("after a DR scan with no shift");
  endtask

  task automatic tap_bypass_check(bit [3:0] code);
    bit [63:0] out;
    tap_instruction(code);
    tap_data(9, 64'h0B5, out);
    if (out[8:0] != {8'hB5, 1'b0})
      bench_error($sformatf("instruction %h: bypass shifted %b", code, out[8:0]));
  endtask

  // AHB
  task automatic test_ahb();
    bit [31:0] data;
    bit [31:0] words [256];
    bit error;
    // hint words: write, read back, then a pipelined write and read
    for (int i = 0; i < 256; i += 7) begin
      words[i] = random_next(STREAM_TEST);
      ahb_write({2'b00, i[7:0], 2'b00}, words[i]);
    end
    for (int i = 0; i < 256; i += 7) begin
      ahb_read({2'b00, i[7:0], 2'b00}, data);
      if (data != words[i])
        bench_error($sformatf("hint word %0d read %h, written %h", i, data, words[i]));
    end
    ahb_pair(12'h0FC, 32'hCAFE_F00D, data, error);
    if (error || data != 32'hCAFE_F00D)
      bench_error($sformatf("back-to-back write and read gave %h error %0d", data, error));

    // registers
    ahb_read(12'h408, data);
    if (data != 32'h5057_0001)
      bench_error($sformatf("ID %h", data));
    ahb_read(12'h400, data);
    if (data[2:0] != 3'b001)
      bench_error($sformatf("STATUS %h when idle", data));
    ahb_read(12'h404, data);
    ahb_write(12'h404, 32'hFFFF_FFFF);
    ahb_write(12'h408, 32'h0);
    ahb_read(12'h408, data);
    if (data != 32'h5057_0001)
      bench_error("ID changed by a write");
    ahb_write(12'h7F0, 32'h1111_1111);
    ahb_read(12'h7F0, data);
    if (data != 32'h0)
      bench_error($sformatf("unused address read %h", data));
    // sweep busy seen in STATUS
    queue_inval(2'd1, VMID_OTHER, 16'h0, 27'h0, 0);
    wait_cycles(8);
    ahb_read(12'h400, data);
    if (!data[1])
      bench_error($sformatf("STATUS %h during a sweep", data));
    while (mnt_dones.size() < mnt_accepts.size() || mnt_queue.size() > 0)
      @(posedge core_clk);

    // sizes other than 32 bits, and unaligned words
    ahb_write(12'h020, 32'h2468_ACE0);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_transfer(1'b1, 12'h020, size[2:0], 32'hDEAD_BEEF, data, error);
      if (!error)
        bench_error($sformatf("write of size %0d answered OKAY", size));
      ahb_transfer(1'b0, 12'h020, size[2:0], 32'h0, data, error);
      if (!error)
        bench_error($sformatf("read of size %0d answered OKAY", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_transfer(1'b1, 12'h020 + offset, 3'd2, 32'hDEAD_BEEF, data, error);
      if (!error)
        bench_error($sformatf("word write at offset %0d answered OKAY", offset));
      ahb_transfer(1'b0, 12'h020 + offset, 3'd2, 32'h0, data, error);
      if (!error)
        bench_error($sformatf("word read at offset %0d answered OKAY", offset));
    end
    ahb_read(12'h020, data);
    if (data != 32'h2468_ACE0)
      bench_error($sformatf("hint word %h after ERROR writes, expected 2468ace0", data));

    // ERROR during a core reset, then waits during init
    fork
      begin
        @(posedge core_clk);
        core_rst_n = 1'b0;
        wait_cycles(120);
        core_rst_n = 1'b1;
      end
      begin
        wait_cycles(30);
        ahb_transfer(1'b0, 12'h408, 3'd2, 32'h0, data, error);
        if (!error)
          bench_error("read of ID during a core reset answered OKAY");
        ahb_transfer(1'b1, 12'h024, 3'd2, 32'h1234_5678, data, error);
        if (!error)
          bench_error("hint write during a core reset answered OKAY");
      end
    join
    wait_cycles(20);
    ahb_read(12'h024, data);
    if (data != 32'h0 && data != 32'h1234_5678)
      bench_error($sformatf("hint word after a core reset %h", data));
    wait_readies(1000, "after core reset");

    ahb_reset_sweep();
    ahb_window_test();
    core_reset_sweep();
    error_after_core_reset();
    reset_before_address_phase();
    ahb_reset_in_clear();
  endtask

  // An AHB reset while the core side holds a hint access that waits for the
  // clear after a core reset, once in the middle of the clear and in each
  // core cycle around its end. The held access is a write, then a read. The
  // transfer placed in the first cycle after the AHB reset window is taken
  // only after the held one has finished, with its own words: a read of the
  // written word, or a read of ID behind the held read.
  task automatic ahb_reset_in_clear();
    int offsets [$];
    offsets = '{120};
    for (int k = 240; k <= 273; k++)
      offsets.push_back(k);
    for (int kind = 0; kind < 2; kind++)
      foreach (offsets[k]) begin
        int reset_offset;
        int held_id;
        int next_id;
        longint released;
        longint reset_cycle;
        bit [11:0] address;
        bit [31:0] word;
        bit [31:0] data;
        bit [31:0] held_data;
        bit held_error;
        bit error;
        string access;
        access = (kind == 0) ? "write" : "read";
        reset_offset = offsets[k];
        address = {2'b00, 8'hD0 + 8'(k), 2'b00};
        word = 32'h4E11_0000 ^ (kind << 12) ^ k;

        // the read path holds a word that no hint access returns
        ahb_read(12'h408, data);
        wait_cycles(10);
        @(posedge core_clk);
        #(core_period * 0.4);
        core_rst_n = 1'b0;
        #(core_period * 4);
        core_rst_n = 1'b1;
        wait_cycles(2);
        released = core_release_cycle;

        while (cycle < released + 30)
          @(posedge core_clk);
        held_id = ahb_queue_transfer(kind == 0, address, 3'd2, word, 1'b0);
        while (cycle < released + reset_offset)
          @(posedge core_clk);
        @(posedge ahb_clk);
        #(ahb_period * 0.3);
        reset_cycle = cycle;
        ahb_rst_n = 1'b0;
        next_id = ahb_queue_transfer(1'b0, (kind == 0) ? address : 12'h408, 3'd2, 32'h0, 1'b0, 4);
        #(ahb_period * 4);
        ahb_rst_n = 1'b1;
        ahb_wait(held_id, held_data, held_error);
        // an OKAY may still end the data phase up to the fourth AHB edge of the reset
        if (!held_error && ahb_last_finished > reset_cycle + longint'($ceil(3.7 * ahb_period / core_period)))
          bench_error($sformatf("hint %s held through the clear after a core reset answered OKAY %0d cycles after an AHB reset %0d cycles after the core reset's release",
                                access, ahb_last_finished - reset_cycle, reset_offset));
        if (!held_error && reset_offset < 200)
          bench_error($sformatf("hint %s held through the clear after a core reset answered OKAY before the clear ended", access));
        if (!held_error && kind == 1 && held_data != 32'h0)
          bench_error($sformatf("hint read held through the clear after a core reset returned %h, zero expected", held_data));

        // the next transfer gets its own answer
        ahb_wait(next_id, data, error);
        if (error)
          bench_error($sformatf("AHB read in the first cycle after an AHB reset %0d cycles after a core reset's release answered ERROR", reset_offset));
        else if (kind == 0 && data != word)
          bench_error($sformatf("hint write held through the clear after a core reset, AHB reset %0d cycles after the release: word %h, %h written",
                                reset_offset, data, word));
        else if (kind == 1 && data != 32'h5057_0001)
          bench_error($sformatf("read of ID behind a hint read held through the clear, AHB reset %0d cycles after a core reset's release: %h",
                                reset_offset, data));

        // the init itself is not disturbed
        wait_readies(1000, "after an AHB reset in the clear of a core reset's init");
        if (all_ones_cycle - released != 262)
          bench_error($sformatf("all-ones replay %0d cycles after the release of a core reset, 262 expected", all_ones_cycle - released));
        ahb_write(address ^ 12'h100, ~word);
        ahb_read(address ^ 12'h100, data);
        if (data != ~word)
          bench_error($sformatf("hint word %h after an AHB reset in the clear of a core reset's init, %h written", data, ~word));
      end
  endtask

  // An AHB reset 1 to 3 AHB cycles, or a core reset 1 to 8 core cycles, ahead
  // of the address phase of a hint write. The slave may see the reset while
  // it still decides on the transfer or just after it took it. The word is old
  // or new after an AHB reset, new if the write answered OKAY, and zero or new
  // after a core reset.
  task automatic reset_before_address_phase();
    for (int kind = 0; kind < 2; kind++)
      for (int lead = 1; lead <= ((kind == 0) ? 3 : 8); lead++) begin
        bit [31:0] old_word;
        bit [31:0] new_word;
        bit [31:0] data;
        bit [31:0] unused;
        bit [11:0] address;
        bit write_error;
        bit error;
        address = {2'b00, 8'hC0 + 8'(16 * kind + lead), 2'b00};
        old_word = 32'h7E57_0000 ^ (lead << 8) ^ kind;
        new_word = ~old_word;
        ahb_write(address, old_word);
        wait_cycles(20);
        @(posedge ahb_clk);
        fork
          begin
            // address driven at the fourth edge, taken at the fifth
            repeat (3) @(posedge ahb_clk);
            ahb_transfer(1'b1, address, 3'd2, new_word, unused, write_error);
          end
          begin
            if (kind == 0) begin
              #(ahb_period * (5.3 - lead));
              ahb_rst_n = 1'b0;
              #(ahb_period * 4);
              ahb_rst_n = 1'b1;
            end else begin
              #(ahb_period * 5 - core_period * (lead - 0.4));
              core_rst_n = 1'b0;
              #(core_period * 4);
              core_rst_n = 1'b1;
            end
          end
        join
        if (kind == 0) begin
          repeat (4) @(posedge ahb_clk);
          ahb_transfer(1'b0, address, 3'd2, 32'h0, data, error);
          if (error)
            bench_error($sformatf("AHB read after an AHB reset %0d cycles ahead of a write answered ERROR", lead));
          else if (data != old_word && data != new_word)
            bench_error($sformatf("AHB reset %0d cycles ahead of a write: word %h, neither %h nor %h", lead, data, old_word, new_word));
          else if (!write_error && data != new_word)
            bench_error($sformatf("AHB reset %0d cycles ahead of a write: the write answered OKAY but the word is %h", lead, data));
        end else begin
          wait_readies(1000, "after a core reset ahead of a hint write");
          ahb_transfer(1'b0, address, 3'd2, 32'h0, data, error);
          if (error)
            bench_error($sformatf("AHB read after a core reset %0d cycles ahead of a write answered ERROR", lead));
          else if (data != 32'h0 && data != new_word)
            bench_error($sformatf("core reset %0d cycles ahead of a write: word %h, neither zero nor %h", lead, data, new_word));
        end
      end
  endtask

  // The last word access is a hint write, then a core reset clears the hint
  // store. A narrow and an unaligned access answer ERROR and change nothing,
  // so the word still reads zero.
  task automatic error_after_core_reset();
    bit [31:0] data;
    bit error;
    ahb_write(12'h0A0, 32'h600D_F00D);
    wait_cycles(40);
    pulse_core_reset(4);
    wait_readies(1000, "after a core reset behind a hint write");
    ahb_transfer(1'b1, 12'h0A0, 3'd0, 32'h0, data, error);
    if (!error)
      bench_error("byte write after a core reset answered OKAY");
    ahb_transfer(1'b0, 12'h0A2, 3'd2, 32'h0, data, error);
    if (!error)
      bench_error("unaligned word read after a core reset answered OKAY");
    wait_cycles(40);
    ahb_read(12'h0A0, data);
    if (data != 32'h0)
      bench_error($sformatf("hint word %h after a core reset and two ERROR accesses, zero expected", data));
  endtask

  // An AHB reset in each AHB cycle of a hint write: the word is old or new.
  // A read has its address phase in the first cycle after the reset window.
  task automatic ahb_reset_sweep();
    for (int offset = 0; offset < 14; offset++) begin
      bit [31:0] old_word;
      bit [31:0] new_word;
      bit [31:0] data;
      bit [31:0] unused;
      bit [11:0] address;
      bit write_error;
      bit error;
      int read_id;
      address = {2'b00, 8'h40 + offset[7:0], 2'b00};
      old_word = 32'h5A5A_0000 ^ offset;
      new_word = ~old_word;
      ahb_write(address, old_word);
      ahb_address_driven = 0;
      fork
        ahb_transfer(1'b1, address, 3'd2, new_word, unused, write_error);
        begin
          wait (ahb_address_driven);
          repeat (offset) @(posedge ahb_clk);
          #(ahb_period * 0.3);
          ahb_rst_n = 1'b0;
          read_id = ahb_queue_transfer(1'b0, address, 3'd2, 32'h0, 1'b0, 4);
          #(ahb_period * 4);
          ahb_rst_n = 1'b1;
        end
      join
      ahb_wait(read_id, data, error);
      if (error)
        bench_error($sformatf("AHB read in the first cycle after an AHB reset %0d cycles into a write answered ERROR", offset));
      else if (data != old_word && data != new_word)
        bench_error($sformatf("AHB reset %0d cycles into a write: word %h, neither %h nor %h", offset, data, old_word, new_word));
      else if (!write_error && data != new_word)
        bench_error($sformatf("AHB reset %0d cycles into a write: the write answered OKAY but the word is %h", offset, data));
      begin
        bit [31:0] again;
        bit first_error;
        first_error = error;
        ahb_transfer(1'b0, address, 3'd2, 32'h0, again, error);
        if (!error && !first_error && again != data)
          bench_error("hint word changed between two reads");
      end
    end
  endtask

  // Transfers in an AHB reset and in each of the three cycles after it get
  // ERROR and write nothing. The fourth cycle is the first one served.
  task automatic ahb_window_test();
    bit [11:0] address;
    bit [31:0] old_word;
    address = 12'h3F0;
    old_word = 32'h1357_9BDF;
    ahb_write(address, old_word);
    for (int at = 0; at <= 4; at++) begin
      bit [31:0] data;
      bit error;
      int write_id;
      int read_id;
      @(posedge ahb_clk);
      #(ahb_period * 0.3);
      ahb_rst_n = 1'b0;
      if (at == 0) begin
        // well inside the reset, after the slave has seen it
        repeat (4) @(posedge ahb_clk);
        write_id = ahb_queue_transfer(1'b1, address, 3'd2, ~old_word, 1'b0);
        read_id = ahb_queue_transfer(1'b0, address, 3'd2, 32'h0, 1'b0);
        repeat (12) @(posedge ahb_clk);
      end else if (at <= 3) begin
        write_id = ahb_queue_transfer(1'b1, address, 3'd2, ~old_word, 1'b0, at);
        #(ahb_period * 4);
      end else begin
        read_id = ahb_queue_transfer(1'b0, address, 3'd2, 32'h0, 1'b0, at);
        #(ahb_period * 4);
      end
      ahb_rst_n = 1'b1;
      if (at <= 3) begin
        ahb_wait(write_id, data, error);
        if (!error)
          bench_error($sformatf("AHB write with its address phase %0d cycles after the AHB reset answered OKAY", at));
      end
      if (at == 0 || at == 4) begin
        ahb_wait(read_id, data, error);
        if (at == 0 && !error)
          bench_error("AHB read during an AHB reset answered OKAY");
        if (at == 4 && (error || data != old_word))
          bench_error($sformatf("AHB read in the first cycle after the AHB reset window gave %h error %0d, expected %h",
                                data, error, old_word));
      end
      repeat (10) @(posedge ahb_clk);
    end
    // nothing was written in the window
    begin
      bit [31:0] data;
      ahb_read(address, data);
      if (data != old_word)
        bench_error($sformatf("hint word %h after writes in the AHB reset window, expected %h", data, old_word));
    end
  endtask

  // A core reset in each core cycle of a hint write: the word is cleared or new.
  task automatic core_reset_sweep();
    bit [31:0] data;
    bit error;
    for (int offset = 0; offset < 24; offset++) begin
      bit [31:0] new_word;
      bit [11:0] address;
      address = {2'b00, 8'h80 + offset[7:0], 2'b00};
      new_word = 32'hC3C3_0000 ^ (offset << 4);
      ahb_write(address, ~new_word);
      ahb_address_cycle = -1;
      fork
        ahb_transfer(1'b1, address, 3'd2, new_word, data, error);
        begin
          while (ahb_address_cycle < 0)
            @(posedge core_clk);
          while (cycle < ahb_address_cycle + offset)
            @(posedge core_clk);
          #(core_period * 0.4);
          core_rst_n = 1'b0;
          #(core_period * 4);
          core_rst_n = 1'b1;
        end
      join
      wait_readies(1000, "after a core reset in a hint write");
      ahb_transfer(1'b0, address, 3'd2, 32'h0, data, error);
      if (error)
        bench_error($sformatf("AHB read after a core reset %0d cycles into a write answered ERROR", offset));
      else if (data != 32'h0 && data != new_word)
        bench_error($sformatf("core reset %0d cycles into a write: word %h, neither zero nor %h", offset, data, new_word));
    end
  endtask

  // RESETS
  task automatic start_traffic();
    mode = MODE_RANDOM;
    walkers_on = 1;
    random_mnt_period = 500;
    ahb_background_on = 1;
    fork
      ahb_background();
    join_none
  endtask

  task automatic stop_traffic();
    ahb_background_on = 0;
    stop_walkers();
    repeat (200) @(posedge ahb_clk);
  endtask

  task automatic test_resets();
    bit [26:0] region;
    int slot;
    response_t r;
    region = {9'h0AB, 9'h0CD, 9'h0EF};

    // core reset alone in mid-traffic, at its minimum length
    start_traffic();
    wait_cycles(400 + random_below(STREAM_TEST, 200));
    for (int i = 0; i < 3; i++) begin
      pulse_core_reset(4);
      wait_cycles(600 + random_below(STREAM_TEST, 100));
    end

    // AHB reset alone, TAP reset alone, and all together
    for (int i = 0; i < 3; i++) begin
      pulse_ahb_reset(4);
      wait_cycles(200 + random_below(STREAM_TEST, 100));
    end
    stop_traffic();

    // a fill from a walk begun before a core reset is dropped
    slot = take_slot(1);
    wait_response(1, queue_lookup(1, slot, 2'd2, region, 16'h0033, VMID_MAIN, 0), r);
    pulse_core_reset(4);
    wait_readies(1000, "after core reset");
    void'(queue_fill(1, slot, make_fill(2'd2, region, 16'h0033, VMID_MAIN, 1'b0, 36'hDEAD, 5'h1), 0));
    wait_cycles(FILL_WINDOW + 10);
    expect_lookup(2, 2'd2, region, 16'h0033, VMID_MAIN, 1'b0, 2'd2, 36'h0, "fill of a walk begun before a core reset");

    test_reset_in_sweep();
    test_replacement_resets();

    // TAP reset in mid-scan, then IDCODE read at once
    tap_logic_reset();
    tap_instruction(4'hF);
    fork
      begin
        bit [63:0] unused;
        tap_data(32, 64'h0, unused);
      end
      begin
        #(tck_period * 9.5);
        trst_n = 1'b0;
        #(tck_period);
        trst_n = 1'b1;
      end
    join
    tap_logic_reset();
    check_idcode("after trst_n in a scan");

    // TAP reset with tck stopped
    tap_instruction(4'hF);
    @(negedge tck);
    tck_enable = 0;
    #(tck_period);
    trst_n = 1'b0;
    #(tck_period);
    trst_n = 1'b1;
    #(tck_period);
    tck_enable = 1;
    check_idcode("after trst_n with tck stopped");

    // all three together, traffic running
    start_traffic();
    wait_cycles(300);
    fork
      pulse_core_reset(4);
      pulse_ahb_reset(4);
      begin
        trst_n = 1'b0;
        #(tck_period);
        trst_n = 1'b1;
      end
    join
    wait_cycles(700);
    stop_traffic();
    tap_logic_reset();
    check_idcode("after all resets");
    wait_readies(1000, "after all resets");

    // resets in each cycle of the BIST start crossing
    tap_crossing_sweep();

    // the block still works
    begin
      bit [35:0] ptr;
      ptr = table_ptr(2'd2, region, VMID_MAIN, 16'h0033, epoch);
      fill_entry(0, 2'd2, region, 16'h0033, VMID_MAIN, 1'b0, ptr, 5'h1);
      wait_cycles(FILL_WINDOW);
      expect_lookup(3, 2'd2, region, 16'h0033, VMID_MAIN, 1'b1, 2'd2, ptr, "fill after the reset tests");
    end
  endtask

  // The init after a core reset clears the replacement bit with the row. An
  // AHB reset and a TAP reset leave the core alone, so the bit survives them.
  task automatic test_replacement_resets();
    bit [2:0] bank;
    bit [5:0] row;
    bank = 3'd2;
    row = 6'd58;
    fill_row_key(bank, row, 0);
    fill_row_key(bank, row, 1);
    expect_row_key(bank, row, 1, 1'b1, "before a core reset");
    pulse_core_reset(4);
    wait_readies(1000, "after core reset");
    check_row_after_init(bank, row, "replacement after a core reset");
    // key 2 in way 1 is the last hit
    pulse_ahb_reset(4);
    wait_cycles(20);
    trst_n = 1'b0;
    #(tck_period);
    trst_n = 1'b1;
    wait_cycles(20);
    fill_row_key(bank, row, 3);
    expect_row_key(bank, row, 0, 1'b0, "replaced after an AHB and a TAP reset");
    expect_row_key(bank, row, 2, 1'b1, "kept through an AHB and a TAP reset");
    expect_row_key(bank, row, 3, 1'b1, "key 3 in way 0");
  endtask

  // A core reset during a sweep. The init completes the invalidation with
  // mnt_done in the cycle of the all-ones replay. A sweep that ends in the
  // reset's first cycles may pulse mnt_done before that as well.
  task automatic test_reset_in_sweep();
    int offsets [5];
    offsets = '{20, 125, 126, 127, 128};
    foreach (offsets[k]) begin
      int accepts;
      int pulses_before;
      int ones_before;
      int pulses;
      longint t;
      accepts = mnt_accepts.size();
      queue_inval(2'd1, VMID_OTHER, 16'h0, 27'h0, 0);
      while (mnt_accepts.size() <= accepts)
        @(posedge core_clk);
      t = mnt_accepts[accepts];
      pulses_before = mnt_done_pulses;
      ones_before = all_ones_pulses;
      while (cycle < t + offsets[k])
        @(posedge core_clk);
      #(core_period * 0.4);
      core_rst_n = 1'b0;
      #(core_period * 4);
      core_rst_n = 1'b1;
      wait_readies(1000, "after a core reset in a sweep");
      wait_cycles(2);
      pulses = mnt_done_pulses - pulses_before;
      $display("core reset %0d cycles into a sweep: %0d mnt_done pulses, invalidation completed %0d cycles after acceptance",
               offsets[k], pulses, mnt_dones[accepts] - t);
      if (all_ones_pulses - ones_before != 1)
        bench_error($sformatf("core reset in a sweep: %0d all-ones replays", all_ones_pulses - ones_before));
      if (mnt_dones[accepts] < 0)
        bench_error("core reset in a sweep: no mnt_done at the end of the init");
      if (pulses < 1 || pulses > 2 || (offsets[k] < 100 && pulses != 1))
        bench_error($sformatf("core reset %0d cycles into a sweep gave %0d mnt_done pulses", offsets[k], pulses));
    end
  endtask

  // trst_n or a core reset a few core cycles after the update of the start bit.
  task automatic tap_crossing_sweep();
    bit [63:0] status;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 4; offset++) begin
        bist_active = 1;
        tap_logic_reset();
        tap_instruction(4'h8);
        fork
          begin
            bit [63:0] unused;
            tap_data(2, 64'h1, unused);
          end
          begin
            // update of the DR happens on the falling edge in Update-DR, 4.5 tck after Shift-DR ends
            #(tck_period * 7.5);
            repeat (offset) @(posedge core_clk);
            #(core_period * 0.3);
            if (kind == 0) begin
              trst_n = 1'b0;
              #(tck_period);
              trst_n = 1'b1;
            end else begin
              core_rst_n = 1'b0;
              #(core_period * 4);
              core_rst_n = 1'b1;
            end
          end
        join
        tap_logic_reset();
        tap_instruction(4'h8);
        tap_data(2, 64'h2, status);
        tap_data(2, 64'h0, status);
        wait_cycles(20);
        wait_readies(1500, $sformatf("after reset kind %0d at offset %0d of the BIST start", kind, offset));
        tap_instruction(4'h9);
        tap_data(28, 64'h0, status);
        if (status[11])
          bench_error($sformatf("BIST running after reset kind %0d at offset %0d and abort", kind, offset));
        bist_active = 0;
        wait_cycles(50);
      end
  endtask

  // RANDOM
  task automatic test_random();
    start_traffic();
    wait_cycles(12000);
    stop_traffic();
  endtask

endmodule
