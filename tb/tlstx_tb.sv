// ==========================================================================
// tlstx_tb.sv  self-checking testbench of tlstx_top
// ==========================================================================

`timescale 1ns/1ps

module tlstx_tb;
  import tlstx_model::*;

  // rst_n reaches the engines through two synchronizer flops, a top flop
  // and the engine's own rst_q, so readies and ct_tvalid are given this
  // many clk cycles to fall before they are checked
  localparam int RESET_GRACE = 8;

  localparam int PCLK_NS     = 10;
  localparam int STALL_LIMIT = 40000;

  // Bounds of the held_plaintext and long_reuse tests. An OPEN waits for at
  // most one operation of each engine and then runs its own, each within
  // seven steps and eleven 5-cycle multiplies, so rd_ready is back within
  // about 5 x 64 cycles of a transfer. The other bounds are about three
  // times the pace seen (140 cycles a record on one slot, 320 cycles for a
  // held record after its release, 2,100 cycles for 30 records on ten slots).
  localparam int RD_WAIT_BOUND      = 400;
  localparam int REUSE_BOUND        = 3000;
  localparam int MIX_BOUND          = 6000;
  localparam int HELD_RELEASE_BOUND = 1500;
  localparam int REUSE_DONE_BOUND   = 1000;

  localparam bit [11:0] ADDR_ID          = 12'h000;
  localparam bit [11:0] ADDR_STATUS      = 12'h004;
  localparam bit [11:0] ADDR_KEY0        = 12'h010;
  localparam bit [11:0] ADDR_HKEY0       = 12'h030;
  localparam bit [11:0] ADDR_SALT0       = 12'h040;
  localparam bit [11:0] ADDR_COMMIT      = 12'h050;
  localparam bit [11:0] ADDR_BIST_CTRL   = 12'h060;
  localparam bit [11:0] ADDR_BIST_RESULT = 12'h064;
  localparam bit [11:0] ADDR_ERR_COUNT   = 12'h070;
  localparam bit [11:0] ADDR_REC_COUNT   = 12'h074;

  localparam int ST_COMMIT_BUSY = 0;
  localparam int ST_BIST_BUSY   = 1;
  localparam int ST_BIST_DONE   = 2;
  localparam int ST_BIST_FAIL   = 3;
  localparam int ST_CORE_RESET  = 4;
  localparam int ST_IDLE        = 5;
  localparam int ST_OPEN        = 6;

  // ========================================================================
  // DUT
  // ========================================================================

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         test_mode;
  logic         scan_en;
  logic [71:0]  scan_in;
  wire  [71:0]  scan_out;

  logic [127:0] pt_tdata  [4];
  logic [15:0]  pt_tkeep  [4];
  logic         pt_tlast  [4];
  logic         pt_tvalid [4];
  wire          pt_tready [4];

  wire  [127:0] ct_tdata  [4];
  wire  [15:0]  ct_tkeep  [4];
  wire          ct_tlast  [4];
  wire  [24:0]  ct_tuser  [4];
  wire          ct_tvalid [4];
  logic         ct_tready [4];

  logic         rd_valid;
  wire          rd_ready;
  logic [63:0]  rd_data;

  logic         sd_valid [4];
  wire          sd_ready [4];
  logic [95:0]  sd_data  [4];

  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  tlstx_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pt0_tdata    (pt_tdata[0]),
    .pt0_tkeep    (pt_tkeep[0]),
    .pt0_tlast    (pt_tlast[0]),
    .pt0_tvalid   (pt_tvalid[0]),
    .pt0_tready   (pt_tready[0]),
    .pt1_tdata    (pt_tdata[1]),
    .pt1_tkeep    (pt_tkeep[1]),
    .pt1_tlast    (pt_tlast[1]),
    .pt1_tvalid   (pt_tvalid[1]),
    .pt1_tready   (pt_tready[1]),
    .pt2_tdata    (pt_tdata[2]),
    .pt2_tkeep    (pt_tkeep[2]),
    .pt2_tlast    (pt_tlast[2]),
    .pt2_tvalid   (pt_tvalid[2]),
    .pt2_tready   (pt_tready[2]),
    .pt3_tdata    (pt_tdata[3]),
    .pt3_tkeep    (pt_tkeep[3]),
    .pt3_tlast    (pt_tlast[3]),
    .pt3_tvalid   (pt_tvalid[3]),
    .pt3_tready   (pt_tready[3]),
    .ct0_tdata    (ct_tdata[0]),
    .ct0_tkeep    (ct_tkeep[0]),
    .ct0_tlast    (ct_tlast[0]),
    .ct0_tuser    (ct_tuser[0]),
    .ct0_tvalid   (ct_tvalid[0]),
    .ct0_tready   (ct_tready[0]),
    .ct1_tdata    (ct_tdata[1]),
    .ct1_tkeep    (ct_tkeep[1]),
    .ct1_tlast    (ct_tlast[1]),
    .ct1_tuser    (ct_tuser[1]),
    .ct1_tvalid   (ct_tvalid[1]),
    .ct1_tready   (ct_tready[1]),
    .ct2_tdata    (ct_tdata[2]),
    .ct2_tkeep    (ct_tkeep[2]),
    .ct2_tlast    (ct_tlast[2]),
    .ct2_tuser    (ct_tuser[2]),
    .ct2_tvalid   (ct_tvalid[2]),
    .ct2_tready   (ct_tready[2]),
    .ct3_tdata    (ct_tdata[3]),
    .ct3_tkeep    (ct_tkeep[3]),
    .ct3_tlast    (ct_tlast[3]),
    .ct3_tuser    (ct_tuser[3]),
    .ct3_tvalid   (ct_tvalid[3]),
    .ct3_tready   (ct_tready[3]),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .sd0_valid    (sd_valid[0]),
    .sd0_ready    (sd_ready[0]),
    .sd0_data     (sd_data[0]),
    .sd1_valid    (sd_valid[1]),
    .sd1_ready    (sd_ready[1]),
    .sd1_data     (sd_data[1]),
    .sd2_valid    (sd_valid[2]),
    .sd2_ready    (sd_ready[2]),
    .sd2_data     (sd_data[2]),
    .sd3_valid    (sd_valid[3]),
    .sd3_ready    (sd_ready[3]),
    .sd3_data     (sd_data[3]),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // ========================================================================
  // Bench state
  // ========================================================================

  string     test_name;
  string     then_test;
  int        seed;
  real       period_ns;
  real       pclk_phase_ns;
  longint    cycle;
  int        errors;
  int        error_prints;

  bit [63:0] rng_state;

  Session    sessions [256];
  Record     slot_record [256];
  bit        slot_busy [256];
  int        next_slot;
  int        record_count;
  int        packet_count;

  Record     rd_queue [$];
  Packet     sd_queue [4][$];
  Packet     pt_queue [4][$];
  Packet     direct_expect [4][$];
  Packet     parked_expect [4][$];
  Packet     current [4];
  int        beat_index [4];
  Session    chosen [4];
  bit        expect_error [4];

  int        epoch;
  bit        core_flushed;
  int        rst_low_cycles;
  int        rst_high_cycles;
  bit        ready_hold;
  bit        ct_stall;
  int        ct_ready_percent [4];
  bit        bist_window;
  bit [31:0] bist_expected;
  realtime   bist_first_ready;
  bit        watchdog_off;
  longint    last_progress;

  // statistics
  longint    beats_checked;
  longint    tags_checked;
  longint    packets_checked;
  longint    error_packets;
  longint    failed_records;
  longint    parked_packets;
  int        exercised [string];
  int        probe_latency_max;
  int        probe_beats;
  int        direct_latency_max;
  int        parked_latency_max;

  // throughput window
  bit        window_open;
  longint    window_bytes;
  longint    window_cycles;

  // ========================================================================
  // Bench procedures
  // ========================================================================

  class Bench;

    function new();
      apb_lock      = 0;
      apb_free_time = -1.0;
      staged_known  = 0;
    endfunction

    // ========================================================================
    // Utilities
    // ========================================================================

    function automatic void fail(string message);
      errors++;
      if (error_prints < 40)
        $display("tb: error at %0.1f ns: %s", $realtime, message);
      error_prints++;
    endfunction

    function automatic void note_case(string name);
      if (exercised.exists(name))
        exercised[name]++;
      else
        exercised[name] = 1;
    endfunction

    function automatic bit [31:0] rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[31:0] ^ rng_state[63:32];
    endfunction

    function automatic int urange(int low, int high);
      return low + int'(rand32() % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
      return urange(0, 99) < percent;
    endfunction

    function automatic bit [255:0] rand256();
      return {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
    endfunction

    function automatic Session random_session(bit aes256);
      Session s;
      s = new(1, aes256, rand256(), 96'(rand256()));
      return s;
    endfunction

    function automatic bit session_valid(int index);
      return sessions[index] != null && sessions[index].valid;
    endfunction

    function automatic bit [15:0] keep_mask(int bytes);
      return (bytes >= 16) ? 16'hffff : 16'((1 << bytes) - 1);
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    task automatic run_clk();
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    endtask

    task automatic run_pclk();
      #(pclk_phase_ns);
      forever begin
        #(PCLK_NS / 2.0);
        pclk = ~pclk;
      end
    endtask

    task automatic clk_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic pclk_cycles(int count);
      repeat (count) @(posedge pclk);
    endtask

    // ========================================================================
    // APB master
    // ========================================================================

    bit        apb_lock;
    realtime   apb_free_time;
    bit [31:0] staged [15];
    bit        staged_known;
    Session    staged_session;

    // Returns aborted = 1 when presetn falls during the transfer, because the
    // master sits in the pclk domain and is reset with it.
    task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                                output bit [31:0] rdata, output bit slverr, output bit aborted,
                                input bit at_once = 0);
      int waited;
      while (apb_lock)
        @(posedge pclk);
      apb_lock = 1;
      aborted  = 0;
      slverr   = 0;
      rdata    = 0;
      if (!at_once && $realtime != apb_free_time)
        @(posedge pclk);
      while (!presetn)
        @(posedge pclk);
      apb_psel    <= 1;
      apb_penable <= 0;
      apb_pwrite  <= write;
      apb_paddr   <= address;
      apb_pwdata  <= wdata;
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
      end else begin
        apb_penable <= 1;
        waited = 0;
        forever begin
          @(posedge pclk);
          if (!presetn) begin
            aborted = 1;
            break;
          end
          if (apb_pready) begin
            rdata  = apb_prdata;
            slverr = apb_pslverr;
            break;
          end
          waited++;
          if (waited == 100) begin
            fail($sformatf("APB transfer to 0x%03x never got pready", address));
            break;
          end
        end
      end
      apb_psel    <= 0;
      apb_penable <= 0;
      apb_lock      = 0;
      apb_free_time = $realtime;
    endtask

    task automatic apb_write(input bit [11:0] address, input bit [31:0] data, output bit slverr);
      bit [31:0] unused;
      bit        aborted;
      apb_transfer(1, address, data, unused, slverr, aborted);
    endtask

    task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
      bit slverr;
      bit aborted;
      apb_transfer(0, address, 0, data, slverr, aborted);
      if (slverr)
        fail($sformatf("read of 0x%03x got PSLVERR", address));
    endtask

    task automatic apb_write_ok(input bit [11:0] address, input bit [31:0] data);
      bit slverr;
      apb_write(address, data, slverr);
      if (slverr)
        fail($sformatf("write of 0x%03x got PSLVERR", address));
    endtask

    task automatic read_expect(input bit [11:0] address, input bit [31:0] expected, input string what);
      bit [31:0] data;
      apb_read(address, data);
      if (data !== expected)
        fail($sformatf("%s: 0x%03x read 0x%08x, expected 0x%08x", what, address, data, expected));
    endtask

    task automatic read_status(output bit [31:0] status);
      apb_read(ADDR_STATUS, status);
    endtask

    // poll STATUS until (status & mask) == value
    task automatic wait_status(input bit [31:0] mask, input bit [31:0] value, input int limit,
                               input string what);
      bit [31:0] status;
      for (int i = 0; i < limit; i++) begin
        read_status(status);
        if ((status & mask) == value)
          return;
      end
      fail($sformatf("STATUS never reached 0x%08x under mask 0x%08x (%s), last 0x%08x",
                     value, mask, what, status));
    endtask

    // ========================================================================
    // Sessions
    // ========================================================================

    function automatic bit [11:0] staging_address(int index);
      return (index < 8) ? ADDR_KEY0 + 12'(4 * index)
           : (index < 12) ? ADDR_HKEY0 + 12'(4 * (index - 8))
           : ADDR_SALT0 + 12'(4 * (index - 12));
    endfunction

    // only the words that differ from what is staged are written
    task automatic stage_session(Session s);
      bit [31:0] words [15];
      for (int i = 0; i < 8; i++)
        words[i] = s.key[255 - 32 * i -: 32];
      for (int i = 0; i < 4; i++)
        words[8 + i] = s.h[127 - 32 * i -: 32];
      for (int i = 0; i < 3; i++)
        words[12 + i] = s.salt[95 - 32 * i -: 32];
      for (int i = 0; i < 15; i++)
        if (!staged_known || staged[i] != words[i]) begin
          apb_write_ok(staging_address(i), words[i]);
          staged[i] = words[i];
        end
      staged_known   = 1;
      staged_session = s;
    endtask

    // a session whose key differs from the staged one in its first word only
    function automatic Session nearby_session(Session s, bit aes256);
      Session near;
      near = new(1, aes256, {rand32(), s.key[223:0]}, s.salt);
      return near;
    endfunction

    function automatic bit [31:0] commit_word(int index, bit aes256, bit valid);
      return {22'h0, valid, aes256, 8'(index)};
    endfunction

    task automatic commit_session(int index, Session s);
      bit        slverr;
      bit [31:0] status;
      stage_session(s);
      apb_write(ADDR_COMMIT, commit_word(index, s.aes256, 1), slverr);
      if (slverr)
        fail($sformatf("COMMIT of session %0d got PSLVERR", index));
      read_status(status);
      if (!slverr && !status[ST_COMMIT_BUSY])
        fail($sformatf("commit_busy not set after COMMIT of session %0d", index));
      wait_status(1 << ST_COMMIT_BUSY, 0, 400, "commit");
      if (!slverr)
        sessions[index] = s;
    endtask

    task automatic invalidate_session(int index);
      bit slverr;
      apb_write(ADDR_COMMIT, commit_word(index, 0, 0), slverr);
      if (slverr)
        fail($sformatf("invalidate of session %0d got PSLVERR", index));
      wait_status(1 << ST_COMMIT_BUSY, 0, 400, "invalidate");
      sessions[index] = null;
    endtask

    function automatic void forget_sessions();
      for (int i = 0; i < 256; i++)
        sessions[i] = null;
    endfunction

    // ========================================================================
    // Traffic generation
    // ========================================================================

    function automatic int take_slot();
      for (int i = 0; i < 256; i++) begin
        int slot;
        slot = (next_slot + i) % 256;
        if (!slot_busy[slot]) begin
          slot_busy[slot] = 1;
          next_slot = (slot + 1) % 256;
          return slot;
        end
      end
      return -1;
    endfunction

    function automatic int free_slots();
      int count;
      count = 0;
      for (int i = 0; i < 256; i++)
        if (!slot_busy[i])
          count++;
      return count;
    endfunction

    function automatic Record make_record(int session, int length, int slot = -1);
      Record rec;
      rec         = new;
      rec.id      = record_count++;
      rec.slot    = (slot < 0) ? take_slot() : slot;
      rec.session = session;
      rec.length  = length;
      rec.seq     = 48'({rand32(), rand32()});
      rec.plain   = new[length];
      for (int i = 0; i < length; i++)
        rec.plain[i] = 8'(rand32());
      rec.keys   = session_valid(session) ? sessions[session] : null;
      rec.failed = (rec.keys == null);
      rec.encrypt();
      rec.observed     = new[length];
      rec.observed_set = new[length];
      return rec;
    endfunction

    function automatic void open_record(Record rec);
      slot_busy[rec.slot]   = 1;
      slot_record[rec.slot] = rec;
      rd_queue.push_back(rec);
    endfunction

    function automatic Packet make_segment(Record rec, int engine, int offset, int length,
                                           bit retransmit = 0);
      Packet p;
      p            = new;
      p.id         = packet_count++;
      p.engine     = engine;
      p.rec        = rec;
      p.slot       = rec.slot;
      p.session    = rec.session;
      p.offset     = offset;
      p.length     = length;
      p.seq        = rec.seq;
      p.retransmit = retransmit;
      p.eor        = (offset + length == rec.length);
      p.plain      = new[length];
      for (int j = 0; j < length; j++)
        p.plain[j] = (offset + j < rec.length) ? rec.plain[offset + j] : 8'(rand32());
      return p;
    endfunction

    // Expected outcome at dispatch, from the slot's record as the bench sees it.
    function automatic void predict(Packet p);
      Record cur;
      bit    valid;
      cur   = slot_record[p.slot];
      valid = session_valid(p.session);
      p.reject = (cur == null)
              || (p.seq[31:0] != cur.seq[31:0])
              || !valid
              || (p.offset + p.length > cur.length)
              || (p.eor != (p.offset + p.length == cur.length))
              || (p.length == 0)
              || (p.eor && p.length > 8192);
      p.parked     = p.eor && !p.reject;
      p.check_data = valid;
      if (p.choices.size() == 0 && valid)
        p.choices.push_back(sessions[p.session]);
      if (p.reject && !p.retransmit && cur != null)
        cur.failed = 1;
      if (!p.retransmit && !p.eor && p.rec != null)
        p.rec.first_send_waiting++;
      p.wait_last = p.eor && !p.retransmit;
    endfunction

    function automatic void submit(Packet p);
      predict(p);
      if (p.rec != null)
        p.rec.packets_left++;
      sd_queue[p.engine].push_back(p);
      pt_queue[p.engine].push_back(p);
    endfunction

    function automatic Packet send(Record rec, int engine, int offset, int length, bit retransmit = 0);
      Packet p;
      p = make_segment(rec, engine, offset, length, retransmit);
      submit(p);
      return p;
    endfunction

    // split [0, len) into segments of `size` bytes, on one engine or spread
    function automatic void send_record(Record rec, int size, int first_engine, int gap = 0,
                                        bit spread = 1);
      int offset;
      int engine;
      offset = 0;
      engine = first_engine;
      while (offset < rec.length) begin
        int    length;
        Packet p;
        length = (rec.length - offset > size) ? size : rec.length - offset;
        p = make_segment(rec, engine, offset, length);
        p.gap_percent = gap;
        p.early       = 1;
        submit(p);
        offset += length;
        if (spread)
          engine = (engine + 1) % 4;
      end
    endfunction

    function automatic int queued(int engine);
      return sd_queue[engine].size();
    endfunction

    function automatic int outstanding();
      int count;
      count = rd_queue.size();
      for (int e = 0; e < 4; e++)
        count += sd_queue[e].size() + pt_queue[e].size() + direct_expect[e].size()
               + parked_expect[e].size() + (current[e] != null);
      return count;
    endfunction

    // wait until every queued packet has left, or fail
    task automatic drain(int limit = 200000);
      for (int i = 0; i < limit; i++) begin
        if (outstanding() == 0)
          return;
        @(posedge clk);
      end
      report_outstanding("drain timed out");
    endtask

    function automatic void report_outstanding(string why);
      fail($sformatf("%s with %0d items outstanding", why, outstanding()));
      for (int e = 0; e < 4; e++) begin
        for (int i = 0; i < parked_expect[e].size(); i++)
          $display("tb:   engine %0d parked segment slot %0d offset %0d length %0d: tag never came",
                   e, parked_expect[e][i].slot, parked_expect[e][i].offset, parked_expect[e][i].length);
        for (int i = 0; i < direct_expect[e].size(); i++)
          $display("tb:   engine %0d direct segment slot %0d offset %0d length %0d not emitted",
                   e, direct_expect[e][i].slot, direct_expect[e][i].offset, direct_expect[e][i].length);
        if (sd_queue[e].size() > 0)
          $display("tb:   engine %0d: %0d descriptors not accepted", e, sd_queue[e].size());
        if (pt_queue[e].size() > 0)
          $display("tb:   engine %0d: %0d plaintext packets not taken", e, pt_queue[e].size());
      end
      if (rd_queue.size() > 0)
        $display("tb:   %0d record descriptors not accepted", rd_queue.size());
    endfunction

    // drop all stream state after a core reset
    function automatic void flush_streams();
      epoch++;
      rd_queue.delete();
      for (int e = 0; e < 4; e++) begin
        sd_queue[e].delete();
        pt_queue[e].delete();
        direct_expect[e].delete();
        parked_expect[e].delete();
        current[e] = null;
      end
      for (int i = 0; i < 256; i++) begin
        slot_record[i] = null;
        slot_busy[i]   = 0;
      end
    endfunction

    // ========================================================================
    // Stream drivers
    // ========================================================================

    task automatic rd_driver();
      forever begin
        Record rec;
        int    my_epoch;
        while (rd_queue.size() == 0)
          @(posedge clk);
        rec      = rd_queue[0];
        my_epoch = epoch;
        if (rec.rd_after != null) begin
          // The record follows a given segment's transfer by a set number
          // of cycles, so that segment's port is watched.
          while (epoch == my_epoch && !(sd_valid[rec.rd_after.engine]
                                        && sd_ready[rec.rd_after.engine] === 1'b1
                                        && sd_data[rec.rd_after.engine] == rec.rd_after.descriptor()))
            @(posedge clk);
          repeat (rec.rd_after_cycles - 1)
            @(posedge clk);
          if (epoch != my_epoch)
            continue;
        end
        rd_valid <= 1;
        rd_data  <= {rec.seq[31:0], 1'b0, 15'(rec.length), 8'(rec.session), 8'(rec.slot)};
        forever begin
          @(posedge clk);
          if (epoch != my_epoch)
            break;
          if (rd_ready) begin
            rec.rd_accepted = 1;
            rec.rd_cycle    = cycle;
            void'(rd_queue.pop_front());
            last_progress = cycle;
            break;
          end
        end
        rd_valid <= 0;
      end
    endtask

    task automatic sd_driver(int engine);
      forever begin
        Packet p;
        int    my_epoch;
        while (sd_queue[engine].size() == 0)
          @(posedge clk);
        p        = sd_queue[engine][0];
        my_epoch = epoch;
        if (p.tight) begin
          // watch the port itself, so the descriptor is valid in the cycle right after the transfer
          while (epoch == my_epoch && !(rd_valid && rd_ready === 1'b1 && rd_data[7:0] == 8'(p.slot)
                                        && rd_data[63:32] == p.rec.seq[31:0]))
            @(posedge clk);
        end
        while (epoch == my_epoch && p.rec != null
               && (!p.rec.rd_accepted || (p.wait_last && p.rec.first_send_waiting > 0)))
          @(posedge clk);
        while (epoch == my_epoch && p.sd_hold)
          @(posedge clk);
        if (epoch != my_epoch)
          continue;
        sd_valid[engine] <= 1;
        sd_data[engine]  <= p.descriptor();
        forever begin
          @(posedge clk);
          if (epoch != my_epoch)
            break;
          if (sd_ready[engine]) begin
            p.accepted     = 1;
            p.accept_cycle = cycle;
            if (p.tight && p.accept_cycle == p.rec.rd_cycle + 1)
              note_case("DISPATCH_WAITS_FOR_OPEN");
            void'(sd_queue[engine].pop_front());
            if (p.length == 0) begin
              // no beat on pt and none on ct
              p.emitted = 1;
              if (p.rec != null)
                p.rec.packets_left--;
            end else if (p.parked)
              parked_expect[engine].push_back(p);
            else
              direct_expect[engine].push_back(p);
            if (!p.retransmit && !p.eor && p.rec != null)
              p.rec.first_send_waiting--;
            last_progress = cycle;
            break;
          end
        end
        sd_valid[engine] <= 0;
      end
    endtask

    task automatic pt_driver(int engine);
      forever begin
        Packet p;
        int    my_epoch;
        while (pt_queue[engine].size() == 0)
          @(posedge clk);
        p        = pt_queue[engine][0];
        my_epoch = epoch;
        while (epoch == my_epoch && !(p.early && p.pre_delay == 0) && !p.accepted)
          @(posedge clk);
        while (epoch == my_epoch && p.pre_delay > 0 && cycle < p.accept_cycle + p.pre_delay)
          @(posedge clk);
        while (epoch == my_epoch && p.hold)
          @(posedge clk);
        for (int k = 0; k < p.beats() && epoch == my_epoch; k++) begin
          bit [127:0] data;
          int         bytes;
          if (p.gap_percent > 0 && chance(p.gap_percent)) begin
            pt_tvalid[engine] <= 0;
            clk_cycles(urange(1, 6));
            if (epoch != my_epoch)
              break;
          end
          data  = 0;
          bytes = (p.length - 16 * k >= 16) ? 16 : p.length - 16 * k;
          for (int j = 0; j < bytes; j++)
            data[8 * j +: 8] = p.plain[16 * k + j];
          for (int j = bytes; j < 16; j++)
            data[8 * j +: 8] = 8'(rand32());
          pt_tvalid[engine] <= 1;
          pt_tdata[engine]  <= data;
          pt_tkeep[engine]  <= keep_mask(bytes);
          pt_tlast[engine]  <= (k == p.beats() - 1);
          forever begin
            @(posedge clk);
            if (epoch != my_epoch)
              break;
            if (pt_tready[engine]) begin
              p.beat_cycle.push_back(cycle);
              last_progress = cycle;
              if (window_open)
                window_bytes += bytes;
              break;
            end
          end
        end
        pt_tvalid[engine] <= 0;
        if (epoch == my_epoch) begin
          p.pt_done = 1;
          if (!p.retransmit && !p.reject && p.rec != null)
            p.rec.first_send_done += p.length;
          void'(pt_queue[engine].pop_front());
        end
      end
    endtask

    // ========================================================================
    // Scoreboard
    // ========================================================================

    function automatic byte_array expected_cipher(Packet p, Session s);
      byte_array stream;
      byte_array bytes;
      stream = s.keystream(p.seq, p.offset, p.length);
      bytes  = new[p.length];
      for (int j = 0; j < p.length; j++)
        bytes[j] = p.plain[j] ^ stream[j];
      return bytes;
    endfunction

    function automatic bit beat_matches(Packet p, Session s, bit [127:0] data, bit [15:0] keep);
      byte_array bytes;
      int        count;
      bytes = expected_cipher(p, s);
      count = (p.length >= 16) ? 16 : p.length;
      for (int j = 0; j < count; j++)
        if (keep[j] && data[8 * j +: 8] != bytes[j])
          return 0;
      return 1;
    endfunction

    function automatic bit first_beat_matches(Packet p, bit [127:0] data, bit [15:0] keep);
      foreach (p.choices[i])
        if (beat_matches(p, p.choices[i], data, keep))
          return 1;
      return 0;
    endfunction

    // First beat of a packet: the next direct segment, or a parked one of this
    // slot and offset whose tag or failure has come back. Parked copies of one
    // range with different plaintext are told apart by their data.
    function automatic Packet select_packet(int e, int slot, int offset, bit [127:0] data, bit [15:0] keep);
      Packet head;
      int    found;
      head = (direct_expect[e].size() > 0) ? direct_expect[e][0] : null;
      if (head != null && head.slot == slot && head.offset == offset) begin
        void'(direct_expect[e].pop_front());
        return head;
      end
      found = -1;
      for (int i = 0; i < parked_expect[e].size(); i++)
        if (parked_expect[e][i].slot == slot && parked_expect[e][i].offset == offset) begin
          if (found < 0)
            found = i;
          else if (first_beat_matches(parked_expect[e][i], data, keep)
                   && !first_beat_matches(parked_expect[e][found], data, keep))
            found = i;
        end
      if (found >= 0) begin
        Packet p;
        p = parked_expect[e][found];
        parked_expect[e].delete(found);
        return p;
      end
      if (head != null)
        void'(direct_expect[e].pop_front());
      return head;
    endfunction

    function automatic void start_packet(int e, bit [127:0] data, bit [15:0] keep, bit [24:0] user);
      Packet p;
      p = select_packet(e, user[7:0], user[22:8], data, keep);
      current[e]    = p;
      beat_index[e] = 0;
      chosen[e]     = null;
      if (p == null) begin
        fail($sformatf("engine %0d: ct beat with no segment expected (slot %0d offset %0d user 0x%07x)",
                       e, user[7:0], user[22:8], user));
        return;
      end

      // pick the session that explains the first beat when several may
      if (p.choices.size() > 0) begin
        chosen[e] = p.choices[0];
        foreach (p.choices[i])
          if (beat_matches(p, p.choices[i], data, keep)) begin
            chosen[e] = p.choices[i];
            break;
          end
        if (p.choices.size() > 1 && p.rec != null && p.rec.keys != chosen[e]) begin
          p.rec.keys   = chosen[e];
          p.rec.failed = 0;
          p.rec.encrypt();
        end
        p.cipher = expected_cipher(p, chosen[e]);
      end

      if (p.parked) begin
        parked_packets++;
        expect_error[e] = p.rec.failed;
        if (!p.pt_done)
          fail($sformatf("engine %0d: parked segment slot %0d offset %0d left before all its plaintext was taken",
                         e, p.slot, p.offset));
        if (!p.rec.failed && (p.rec.overlap ? p.rec.first_send_done < p.rec.length
                                            : p.rec.first_send_done != p.rec.length))
          fail($sformatf("engine %0d: slot %0d released with a tag after %0d of %0d bytes",
                         e, p.slot, p.rec.first_send_done, p.rec.length));
      end else begin
        expect_error[e] = p.reject;
      end
    endfunction

    function automatic void check_beat(int e, bit [127:0] data, bit [15:0] keep, bit last, bit [24:0] user);
      Packet      p;
      int         k;
      int         total;
      bit         tag_beat;
      bit [15:0]  keep_expected;
      bit         last_expected;
      bit [24:0]  user_expected;
      string      where;

      if (current[e] == null)
        start_packet(e, data, keep, user);
      p = current[e];
      if (p == null)
        return;
      k        = beat_index[e];
      total    = p.beats() + ((p.parked && !expect_error[e]) ? 1 : 0);
      tag_beat = (k == p.beats());
      where    = $sformatf("engine %0d slot %0d offset %0d length %0d beat %0d", e, p.slot, p.offset,
                           p.length, k);
      if (p.retransmit)
        where = {where, " (retransmitted)"};

      if (tag_beat) begin
        bit [127:0] tag;
        bit [127:0] tag_stream;
        tag = p.rec.expected_tag();
        for (int j = 0; j < 16; j++)
          tag_stream[8 * j +: 8] = tag[127 - 8 * j -: 8];
        keep_expected = 16'hffff;
        last_expected = 1;
        user_expected = {1'b1, 1'b0, 15'(p.rec.length), 8'(p.slot)};
        // overlapping first sends are hashed twice, so only the beat's framing is checked
        if (p.rec.overlap)
          note_case("COMPLETE_AT_OR_ABOVE");
        else if (data != tag_stream)
          fail($sformatf("%s: tag 0x%032x, expected 0x%032x", where, data, tag_stream));
        tags_checked++;
      end else begin
        int bytes;
        bytes         = (p.length - 16 * k >= 16) ? 16 : p.length - 16 * k;
        keep_expected = keep_mask(bytes);
        last_expected = (k == total - 1);
        user_expected = {1'b0, expect_error[e], 15'(p.offset + 16 * k), 8'(p.slot)};
        if (p.check_data && chosen[e] != null) begin
          bit [127:0] expected;
          bit         plain_equal;
          expected    = 0;
          plain_equal = (bytes == 16);
          for (int j = 0; j < bytes; j++) begin
            expected[8 * j +: 8] = p.cipher[16 * k + j];
            if (data[8 * j +: 8] != p.plain[16 * k + j])
              plain_equal = 0;
          end
          for (int j = 0; j < bytes; j++)
            if (data[8 * j +: 8] != expected[8 * j +: 8]) begin
              fail($sformatf("%s: data 0x%032x, expected 0x%032x (kept bytes %0d)", where, data,
                             expected, bytes));
              break;
            end
          if (plain_equal)
            fail($sformatf("%s: ciphertext beat equals its plaintext", where));
        end
        if (!p.retransmit && p.rec != null) begin
          for (int j = 0; j < bytes; j++)
            if (p.offset + 16 * k + j < p.rec.length) begin
              p.rec.observed[p.offset + 16 * k + j]     = data[8 * j +: 8];
              p.rec.observed_set[p.offset + 16 * k + j] = 1;
            end
        end else if (p.rec != null && p.check_data && !p.fresh_plain) begin
          for (int j = 0; j < bytes; j++) begin
            int at;
            at = p.offset + 16 * k + j;
            if (at < p.rec.length && p.rec.observed_set[at] && p.rec.observed[at] != data[8 * j +: 8]) begin
              fail($sformatf("%s: retransmitted byte %0d differs from the first send", where, at));
              break;
            end
          end
        end

        // latency, parked and direct apart
        if (k < p.beat_cycle.size()) begin
          int latency;
          latency = int'(cycle - p.beat_cycle[k]);
          if (p.parked) begin
            if (latency > parked_latency_max)
              parked_latency_max = latency;
          end else begin
            if (latency > direct_latency_max)
              direct_latency_max = latency;
            if (p.probe) begin
              probe_beats++;
              if (latency > probe_latency_max)
                probe_latency_max = latency;
            end
          end
        end else begin
          fail($sformatf("%s: ciphertext beat before its plaintext beat was taken", where));
        end
      end

      if (keep != keep_expected)
        fail($sformatf("%s: tkeep 0x%04x, expected 0x%04x", where, keep, keep_expected));
      if (last != last_expected)
        fail($sformatf("%s: tlast %0d, expected %0d", where, last, last_expected));
      if (user != user_expected)
        fail($sformatf("%s: tuser 0x%07x (tag %0d error %0d offset %0d slot %0d), expected 0x%07x (tag %0d error %0d offset %0d slot %0d)",
                       where, user, user[24], user[23], user[22:8], user[7:0], user_expected,
                       user_expected[24], user_expected[23], user_expected[22:8], user_expected[7:0]));
      beats_checked++;

      beat_index[e] = k + 1;
      if (last || beat_index[e] == total) begin
        if (beat_index[e] < total)
          fail($sformatf("%s: packet ended %0d beats early", where, total - beat_index[e]));
        p.emitted    = 1;
        p.emit_cycle = cycle;
        packets_checked++;
        if (expect_error[e])
          error_packets++;
        if (p.parked && expect_error[e])
          failed_records++;
        if (p.rec != null)
          p.rec.packets_left--;
        current[e] = null;
      end
    endfunction

    // ========================================================================
    // Model self-test
    // ========================================================================

    function automatic void model_self_test();
      AesKey        key;
      bit [127:0]   result;
      bit [127:0]   tag;
      byte unsigned aad[];
      byte unsigned plain[];
      byte unsigned cipher[];
      bit [479:0]   plain_vector;
      bit [479:0]   cipher_vector;
      bit [159:0]   aad_vector;
      bit [479:0]   cipher_got;

      // FIPS-197 Appendix C.3
      key    = new(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f, 1);
      result = key.encrypt(128'h00112233445566778899aabbccddeeff);
      if (result != 128'h8ea2b7ca516745bfeafc49904b496089)
        fail($sformatf("model: AES-256 gives %032x", result));

      // FIPS-197 Appendix C.1
      key    = new({128'h000102030405060708090a0b0c0d0e0f, 128'h0}, 0);
      result = key.encrypt(128'h00112233445566778899aabbccddeeff);
      if (result != 128'h69c4e0d86a7b0430d8cdb78070b4c55a)
        fail($sformatf("model: AES-128 gives %032x", result));

      // The Galois/Counter Mode of Operation (GCM), Appendix B, Test Case 16
      key           = new(256'hfeffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308, 1);
      plain_vector  = 480'hd9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a721c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b39;
      cipher_vector = 480'h522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662;
      aad_vector    = 160'hfeedfacedeadbeeffeedfacedeadbeefabaddad2;
      plain = new[60];
      aad   = new[20];
      for (int i = 0; i < 60; i++)
        plain[i] = plain_vector[479 - 8 * i -: 8];
      for (int i = 0; i < 20; i++)
        aad[i] = aad_vector[159 - 8 * i -: 8];
      if (key.encrypt(0) != 128'hacbef20579b4b8ebce889bac8732dad7)
        fail("model: GCM test case 16 hash key differs");
      gcm_encrypt(key, 96'hcafebabefacedbaddecaf888, aad, plain, cipher, tag);
      for (int i = 0; i < 60; i++)
        cipher_got[479 - 8 * i -: 8] = cipher[i];
      if (cipher_got != cipher_vector)
        fail("model: GCM test case 16 ciphertext differs");
      if (tag != 128'h76fc6ece0f4e1768cddf8853bb2d551b)
        fail($sformatf("model: GCM test case 16 tag %032x", tag));
      if (errors == 0)
        $display("tb: model checked against FIPS-197 C.1, C.3 and GCM test case 16");
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    // kind: 0 presetn alone, 1 rst_n alone, 2 both
    task automatic pulse_reset(int kind, real length_ns = 8.0 * PCLK_NS);
      if (kind != 1) begin
        presetn = 0;
        for (int i = 0; i < 15; i++)
          staged[i] = 0;
        staged_session = new(1, 1, 0, 0);
      end
      if (kind != 0)
        rst_n = 0;
      #(length_ns);
      if (kind != 1)
        presetn = 1;
      if (kind != 0)
        rst_n = 1;
    endtask

    task automatic wait_core_out_of_reset();
      wait_status(1 << ST_CORE_RESET, 0, 100, "core_in_reset after rst_n");
    endtask

    // ========================================================================
    // Common steps
    // ========================================================================

    // Four non-parked segments with their keystream made well ahead, taken at
    // full rate with ct_tready held, give the latency figure.
    task automatic latency_probe(int session);
      Record rec;
      int    bounds [6];
      bit    hold;
      hold       = ready_hold;
      ready_hold = 1;
      rec        = make_record(session, 2112);
      open_record(rec);
      bounds = '{0, 500, 1012, 1530, 2048, 2112};
      for (int e = 0; e < 5; e++) begin
        Packet p;
        p = make_segment(rec, e % 4, bounds[e], bounds[e + 1] - bounds[e]);
        if (e < 4) begin
          p.probe     = 1;
          p.pre_delay = 400;
        end else begin
          p.early = 1;
        end
        submit(p);
      end
      drain();
      ready_hold = hold;
      slot_busy[rec.slot] = 0;
    endtask

    // A one-segment record on a session that may hold one of several keys, or
    // none (an empty list expects the session to be invalid). The keys that
    // explained the ciphertext are returned.
    task automatic probe_session(input int session, input Session choices [$], input int engine,
                                 output Session found);
      Record rec;
      Packet p;
      if (choices.size() > 0)
        sessions[session] = choices[0];
      rec = make_record(session, 40);
      open_record(rec);
      p = make_segment(rec, engine, 0, 40);
      foreach (choices[i])
        p.choices.push_back(choices[i]);
      submit(p);
      drain();
      slot_busy[rec.slot] = 0;
      found = rec.keys;
      if (choices.size() > 0)
        sessions[session] = found;
    endtask

    task automatic expect_invalid(int session, int engine);
      Session none [$];
      Session found;
      probe_session(session, none, engine, found);
    endtask

    task automatic expect_keys(int session, Session keys, int engine);
      Session one [$];
      Session found;
      one.push_back(keys);
      probe_session(session, one, engine, found);
    endtask

    // wait until a packet has left on ct, then a little longer for its messages
    task automatic wait_emitted(Packet p, int extra = 200);
      for (int i = 0; i < 100000 && !p.emitted; i++)
        @(posedge clk);
      if (!p.emitted)
        fail($sformatf("segment slot %0d offset %0d never left", p.slot, p.offset));
      clk_cycles(extra);
    endtask

    // random records kept flowing until `until` on the given sessions
    task automatic background_traffic(longint stop_cycle, int sessions_used[$], int max_size, bit stop_on_reset = 1);
      int my_epoch;
      my_epoch = epoch;
      while (cycle < stop_cycle && !(stop_on_reset && epoch != my_epoch)) begin
        int total;
        total = 0;
        for (int e = 0; e < 4; e++)
          total += queued(e);
        if (total < 6 && free_slots() > 8) begin
          Record rec;
          int    length;
          length = urange(1, max_size);
          rec    = make_record(sessions_used[urange(0, sessions_used.size() - 1)], length);
          open_record(rec);
          send_record(rec, urange(16, 1500), urange(0, 3), 0, 1);
        end
        @(posedge clk);
        release_done_slots();
      end
    endtask

    function automatic void release_done_slots();
      for (int i = 0; i < 256; i++)
        if (slot_busy[i] && slot_record[i] != null && slot_record[i].rd_accepted
            && !slot_record[i].retransmit_later
            && slot_record[i].packets_left == 0 && slot_record[i].first_send_waiting == 0)
          slot_busy[i] = 0;
    endfunction

    // ========================================================================
    // Protocol model counterexamples
    // ========================================================================

    task automatic wait_accepted(Packet p);
      for (int i = 0; i < 100000 && !p.accepted; i++)
        @(posedge clk);
      if (!p.accepted)
        fail($sformatf("segment slot %0d offset %0d never accepted", p.slot, p.offset));
    endtask

    task automatic wait_plaintext(Packet p);
      for (int i = 0; i < 100000 && !p.pt_done; i++)
        @(posedge clk);
      if (!p.pt_done)
        fail($sformatf("plaintext of segment slot %0d offset %0d never taken", p.slot, p.offset));
    endtask

    // A whole record on one engine whose plaintext is held, so that every
    // message queued behind it on that engine waits too.
    function automatic Packet blocker(int session, int engine);
      Record rec;
      Packet p;
      rec = make_record(session, 256);
      open_record(rec);
      p = make_segment(rec, engine, 0, 256);
      p.hold = 1;
      submit(p);
      return p;
    endfunction

    // Segments presented in the cycle after the rd transfer of their record,
    // alternately on a slot closed since reset and on the slot of the record
    // before, whose old seq_lo must not be seen.
    task automatic tight_segments(int session);
      Record previous;
      previous = null;
      drain();
      for (int i = 0; i < 8; i++) begin
        Record rec;
        Packet p;
        int    engine;
        int    length;
        engine = i % 4;
        length = (i % 4 < 2) ? urange(40, 200) : urange(2500, 4000);
        rec = make_record(session, length, (i % 2 == 1) ? previous.slot : -1);
        open_record(rec);
        p = make_segment(rec, engine, 0, (length > 1000) ? length / 2 : length);
        p.tight = 1;
        submit(p);
        if (length > 1000)
          void'(send(rec, (engine + 1) % 4, length / 2, length - length / 2));
        drain();
        previous = rec;
      end
      release_done_slots();
    endtask

    // The J0 and HASH of a record's offset-0 segment wait on engine 0 while
    // the record fails on an oversized last segment and its slot is opened
    // again. They carry the old seq_lo and must be dropped.
    task automatic stale_j0(int session);
      Record old_record;
      Record fresh;
      Packet stop;
      Packet head;
      Packet oversized;
      Packet first;
      Packet last;
      int    errors_before;
      drain();
      errors_before = errors;
      stop = blocker(session, 0);
      old_record = make_record(session, 9000);
      open_record(old_record);
      head      = send(old_record, 0, 0, 500);
      oversized = send(old_record, 1, 500, 8500);
      wait_emitted(oversized, 100);

      fresh = make_record(session, 600, old_record.slot);
      open_record(fresh);
      first = make_segment(fresh, 2, 0, 300);
      first.hold = 1;
      submit(first);
      last = send(fresh, 3, 300, 300);
      wait_plaintext(last);
      clk_cycles(200);
      stop.hold = 0;
      wait_emitted(head, 300);
      first.hold = 0;
      drain();
      release_done_slots();
      if (last.emitted && errors == errors_before)
        note_case("MESSAGE_SEQUENCE_CHECK (stale J0)");
    endtask

    // The same with a REJECT: a first-send segment beyond len waits behind
    // another engine-0 record, and its slot is opened again meanwhile.
    task automatic stale_reject(int session);
      Record old_record;
      Record fresh;
      Packet stop;
      Packet bad;
      Packet first;
      Packet last;
      int    errors_before;
      drain();
      errors_before = errors;
      stop = blocker(session, 0);
      old_record = make_record(session, 600);
      open_record(old_record);
      bad = send(old_record, 0, 0, 700);
      wait_accepted(bad);
      clk_cycles(100);

      fresh = make_record(session, 600, old_record.slot);
      open_record(fresh);
      first = make_segment(fresh, 1, 0, 300);
      first.hold = 1;
      submit(first);
      last = send(fresh, 2, 300, 300);
      wait_plaintext(last);
      clk_cycles(200);
      stop.hold = 0;
      wait_emitted(bad, 300);
      first.hold = 0;
      drain();
      release_done_slots();
      if (last.emitted && errors == errors_before)
        note_case("MESSAGE_SEQUENCE_CHECK (stale REJECT)");
    endtask

    // A segment rejected because its slot is closed sends no REJECT. After a
    // core reset the record control macro still holds the slot's old seq_lo,
    // and the slot is opened again with that same seq_lo.
    task automatic quiet_reject(int session);
      Record earlier;
      Record fresh;
      Packet stop;
      Packet stray;
      Packet first;
      Packet last;
      int    errors_before;
      earlier = make_record(session, 400);
      open_record(earlier);
      send_record(earlier, 200, 0, 0, 1);
      drain();
      pulse_reset(1);
      forget_sessions();
      clk_cycles(2 * RESET_GRACE);
      wait_core_out_of_reset();
      commit_session(session, random_session(1));
      errors_before = errors;

      stop  = blocker(session, 0);
      stray = send(earlier, 0, 0, 200);
      wait_accepted(stray);
      clk_cycles(100);
      fresh = make_record(session, 400, earlier.slot);
      fresh.seq = earlier.seq;
      fresh.encrypt();
      open_record(fresh);
      first = make_segment(fresh, 1, 0, 200);
      first.hold = 1;
      submit(first);
      last = send(fresh, 2, 200, 200);
      wait_plaintext(last);
      clk_cycles(200);
      stop.hold = 0;
      wait_emitted(stray, 300);
      first.hold = 0;
      drain();
      release_done_slots();
      if (stray.reject && last.emitted && errors == errors_before)
        note_case("MESSAGE_SEQUENCE_CHECK (closed slot)");
    endtask

    // Overlapping first sends count bytes twice. The record must still
    // complete (here once at the last HASH, once before it), with no error
    // flag and a tag beat whose value is not defined.
    task automatic overlapping_sends(int session);
      Record rec;
      Packet copy_a;
      Packet copy_b;
      Packet last;
      rec = make_record(session, 1000);
      rec.overlap = 1;
      open_record(rec);
      void'(send(rec, 0, 0, 600));
      void'(send(rec, 1, 400, 600));

      rec = make_record(session, 1000);
      rec.overlap = 1;
      open_record(rec);
      copy_a = send(rec, 2, 0, 600);
      copy_b = send(rec, 3, 0, 600);
      last   = make_segment(rec, 0, 600, 400);
      last.hold = 1;
      submit(last);
      wait_emitted(copy_a, 0);
      wait_emitted(copy_b, 200);
      last.hold = 0;
      drain();
      release_done_slots();
    endtask

    // A first send of length 0 is rejected and fails its record. It has no
    // beat on pt or ct, and the engine must take the next segment as usual.
    task automatic empty_segment(int session);
      Record rec;
      Packet p;
      rec = make_record(session, 300);
      open_record(rec);
      void'(send(rec, 0, 0, 100));
      p = send(rec, 1, 100, 0);
      wait_accepted(p);
      clk_cycles(300);
      void'(send(rec, 2, 100, 200));
      rec = make_record(session, 200);
      open_record(rec);
      void'(send(rec, 1, 0, 100));
      void'(send(rec, 1, 100, 100));
      drain();
      release_done_slots();
    endtask

    // The last segment and a retransmission of it on another engine, then the
    // slot opened again once both have left, as the DPU rule allows.
    task automatic reopen_after_last_out(int session);
      for (int variant = 0; variant < 2; variant++) begin
        Record rec;
        Record next;
        Packet last;
        Packet again;
        Packet p;
        int    errors_before;
        errors_before = errors;
        rec = make_record(session, 800);
        open_record(rec);
        void'(send(rec, 0, 0, 400));
        last = send(rec, 1, 400, 400);
        if (variant == 1)
          wait_emitted(last, 0);
        again = send(rec, 0, 400, 400, 1);
        wait_emitted(last, 0);
        wait_emitted(again, 0);

        next = make_record(session, 700, rec.slot);
        open_record(next);
        p = make_segment(next, 0, 0, 300);
        p.tight = 1;
        submit(p);
        void'(send(next, 1, 300, 400));
        drain();
        if (errors == errors_before)
          note_case("REOPEN_AFTER_LAST_OUT");
      end
      release_done_slots();
    endtask

    // The DPU reopens a slot whose last segment waits for its tag. The
    // waiting segment is released with the failure, and the old record's
    // late HASH must not reach the new one.
    task automatic open_against_pending(int session);
      Record old_record;
      Record fresh;
      Packet first;
      Packet last;
      Packet p;
      drain();
      old_record = make_record(session, 600);
      open_record(old_record);
      first = make_segment(old_record, 0, 0, 300);
      first.hold = 1;
      submit(first);
      last = send(old_record, 1, 300, 300);
      wait_plaintext(last);
      clk_cycles(200);

      old_record.failed = 1;
      fresh = make_record(session, 500, old_record.slot);
      open_record(fresh);
      p = make_segment(fresh, 2, 0, 250);
      p.tight = 1;
      p.hold  = 1;
      submit(p);
      void'(send(fresh, 3, 250, 250));
      wait_emitted(last, 100);
      first.hold = 0;
      wait_emitted(first, 300);
      p.hold = 0;
      drain();
      release_done_slots();
      if (last.emitted)
        note_case("PENDING_BIT (reopen answers with the failure)");
    endtask

    // The same with the failed segment parked on engine 0 and ct0 held, so
    // that it is still being released when the new record's tag is broadcast
    // for the same slot. That answer must not change the failure it leaves
    // with. Records waiting for their tags hold the park entries below the
    // one under test, which is taken lowest first.
    task automatic answer_while_releasing(int session, int entry);
      Record old_record;
      Record fresh;
      Packet first;
      Packet last;
      Packet tail;
      Packet heads [$];
      drain();
      for (int k = 0; k < entry; k++) begin
        Record rec;
        Packet head;
        rec = make_record(session, 64);
        open_record(rec);
        head = make_segment(rec, 1, 0, 32);
        head.hold = 1;
        submit(head);
        void'(send(rec, 0, 32, 32));
        heads.push_back(head);
      end

      old_record = make_record(session, 1300);
      open_record(old_record);
      first = make_segment(old_record, 1, 0, 300);
      first.hold = 1;
      submit(first);
      last = send(old_record, 0, 300, 1000);
      wait_plaintext(last);
      clk_cycles(200);

      ct_ready_percent[0] = 0;
      old_record.failed = 1;
      fresh = make_record(session, 500, old_record.slot);
      open_record(fresh);
      void'(send(fresh, 2, 0, 250));
      tail = send(fresh, 3, 250, 250);
      wait_emitted(tail, 100);
      ct_ready_percent[0] = 100;
      wait_emitted(last, 100);
      foreach (heads[k])
        heads[k].hold = 0;
      first.hold = 0;
      drain();
      release_done_slots();
      if (last.emitted)
        note_case("PENDING_BIT (answer for the new record during a release)");
    endtask

    // A last segment of 8,192 bytes fills engine 0's park buffer, and its
    // retransmission on the same engine waits for the space. The other
    // first send was accepted before it, as the DPU rule requires.
    task automatic full_park_retransmit(int session);
      Record rec;
      Packet again;
      drain();
      rec = make_record(session, 9192);
      open_record(rec);
      void'(send(rec, 0, 0, 1000));
      void'(send(rec, 0, 1000, 8192));
      again = send(rec, 0, 1000, 8192, 1);
      drain();
      release_done_slots();
      if (again.emitted)
        note_case("LAST_AFTER_OTHERS");
    endtask

    // The completing HASH against the last segment's TAGREQ, swept over
    // about 30 cycles so that either comes first or both come together.
    task automatic pending_against_completion(int session);
      for (int delay = -16; delay <= 16; delay++) begin
        Record rec;
        Packet head;
        Packet tail;
        int    engine;
        engine = (delay + 16) % 4;
        rec = make_record(session, 64);
        open_record(rec);
        head = make_segment(rec, engine, 0, 32);
        head.hold = 1;
        submit(head);
        tail = make_segment(rec, (engine + 1) % 4, 32, 32);
        tail.hold = 1;
        submit(tail);
        wait_accepted(tail);
        clk_cycles(40);
        if (delay < 0) begin
          tail.hold = 0;
          clk_cycles(-delay);
          head.hold = 0;
        end else begin
          head.hold = 0;
          clk_cycles(delay);
          tail.hold = 0;
        end
        drain();
        release_done_slots();
        note_case("PENDING_BIT");
      end
    endtask

    // Partials of one record reach the combiner back to back, from four
    // engines released in one cycle or from one engine in a row, while a
    // segment of another record is checked at dispatch.
    task automatic partials_back_to_back(int session);
      for (int i = 0; i < 8; i++) begin
        Record rec;
        Record other;
        Packet parts [$];
        int    size;
        size = (i < 4) ? 16 * (i + 1) : urange(17, 300);
        rec  = make_record(session, 4 * size);
        open_record(rec);
        for (int k = 0; k < 4; k++) begin
          Packet p;
          p = make_segment(rec, (i % 2 == 1) ? 0 : k, k * size, size);
          p.hold = (i % 2 == 0) || (k == 0);
          submit(p);
          parts.push_back(p);
        end
        wait_accepted(parts[(i % 2 == 1) ? 1 : 3]);
        clk_cycles(60);
        foreach (parts[k])
          parts[k].hold = 0;
        other = make_record(session, 100);
        open_record(other);
        void'(send(other, 1 + i % 3, 0, 100));
        drain();
        release_done_slots();
        note_case("ONE_OPERATION_AT_A_TIME (partials back to back)");
      end
    endtask

    // An OPEN arriving among the J0, HASH and TAGREQ of four records
    // released together, with the new record's first segment presented
    // right after its rd.
    task automatic open_against_partials(int session);
      for (int i = 0; i < 6; i++) begin
        Packet held [$];
        Record fresh;
        Packet p;
        for (int e = 0; e < 4; e++) begin
          Record rec;
          rec = make_record(session, urange(16, 200));
          open_record(rec);
          p = make_segment(rec, e, 0, rec.length);
          p.hold = 1;
          submit(p);
          held.push_back(p);
        end
        foreach (held[k])
          wait_accepted(held[k]);
        clk_cycles(60);
        foreach (held[k])
          held[k].hold = 0;
        clk_cycles(2 * i);
        fresh = make_record(session, urange(1000, 3000));
        open_record(fresh);
        p = make_segment(fresh, i % 4, 0, 512);
        p.tight = 1;
        submit(p);
        void'(send(fresh, (i + 1) % 4, 512, fresh.length - 512));
        drain();
        release_done_slots();
        note_case("CAPTURE_IN_READ_CYCLE (open against partials)");
      end
    endtask

    // Segments of one record whose plaintext is held, so that the next
    // descriptor for the engine waits in the dispatcher. The first is longer
    // than the 64-entry keystream FIFO, so its context stays in the engine,
    // and the two 16-byte ones behind it fill the engine's second context
    // register and the context stages. The last segment goes to another engine.
    function automatic void hold_engine(int session, int engine, ref Packet held [$]);
      Record rec;
      int    bounds [4];
      rec = make_record(session, 1264);
      open_record(rec);
      bounds = '{0, 1200, 1216, 1232};
      for (int i = 0; i < 3; i++) begin
        Packet p;
        p = make_segment(rec, engine, bounds[i], bounds[i + 1] - bounds[i]);
        p.hold = 1;
        submit(p);
        held.push_back(p);
      end
      void'(send(rec, (engine + 3) % 4, 1232, 32));
    endfunction

    task automatic wait_rd(Record rec);
      for (int i = 0; i < 20000 && !rec.rd_accepted; i++)
        @(posedge clk);
      if (!rec.rd_accepted)
        fail($sformatf("record descriptor of slot %0d never accepted", rec.slot));
    endtask

    // A retransmission waits in the dispatcher, and its slot is opened for
    // the next record k cycles after the retransmission was accepted. It must
    // still be checked against its own record, which is done.
    task automatic retransmit_before_open(int session);
      for (int k = 1; k <= 8; k++) begin
        Record  first;
        Record  next;
        Packet  last;
        Packet  again;
        Packet  held [$];
        int     errors_before;
        longint distance;
        drain();
        errors_before = errors;
        first = make_record(session, 100);
        open_record(first);
        void'(send(first, 1, 0, 9));
        last = send(first, 2, 9, 91);
        wait_emitted(last, 0);

        hold_engine(session, 0, held);
        wait_accepted(held[2]);
        again = make_segment(first, 0, 0, 9, 1);
        submit(again);
        next = make_record(session, 100, first.slot);
        next.rd_after        = again;
        next.rd_after_cycles = k;
        open_record(next);
        void'(send(next, 1, 0, 40));
        void'(send(next, 2, 40, 60));
        wait_rd(next);
        distance = next.rd_cycle - again.accept_cycle;
        clk_cycles(100);
        foreach (held[i])
          held[i].hold = 0;
        drain();
        release_done_slots();
        if (distance < 1)
          fail($sformatf("reopen case %0d: rd came %0d cycles after the retransmission", k, distance));
        else
          note_case($sformatf("OPEN_AFTER_WAITING_SEGMENT (%0d cycles)", distance));
        if (errors != errors_before)
          fail($sformatf("retransmission accepted %0d cycles before its slot was opened again was not checked against its own record",
                         distance));
      end
    endtask

    // A first send accepted after its record's rd waits in the dispatcher
    // while the record fails and its slot is opened again. It must be checked
    // against the failed record and must not fail the new one.
    task automatic failed_before_open(int session);
      Record first;
      Record next;
      Packet early;
      Packet bad;
      Packet last;
      Packet held [$];
      int    errors_before;
      drain();
      errors_before = errors;
      hold_engine(session, 0, held);
      first = make_record(session, 3000);
      open_record(first);
      early = send(first, 0, 0, 1000);
      bad   = make_segment(first, 1, 1000, 1000);
      bad.seq[31:0] = bad.seq[31:0] ^ 32'h1;
      submit(bad);
      last = send(first, 2, 2000, 1000);
      wait_emitted(last, 50);

      next = make_record(session, 600, first.slot);
      open_record(next);
      void'(send(next, 0, 0, 300));
      void'(send(next, 3, 300, 300));
      wait_rd(next);
      clk_cycles(100);
      foreach (held[i])
        held[i].hold = 0;
      drain();
      release_done_slots();
      if (errors != errors_before)
        fail("first send accepted before its failed slot was opened again was checked against the new record");
      else
        note_case("OPEN_AFTER_WAITING_SEGMENT (failed record)");
    endtask

    // A hashed segment of a record that then fails waits on engine 0 while
    // the slot is opened for another session's record with the same seq_lo.
    // Its J0 and HASH must be dropped, so the new record's tag is right.
    task automatic same_sequence_reopen(int first_session, int second_session);
      Record stop;
      Record first;
      Record next;
      Packet held;
      Packet early;
      Packet bad;
      Packet last;
      int    errors_before;
      drain();
      errors_before = errors;
      stop = make_record(first_session, 160);
      open_record(stop);
      held = make_segment(stop, 0, 0, 160);
      held.hold = 1;
      submit(held);
      first = make_record(first_session, 3000);
      open_record(first);
      early = send(first, 0, 0, 1000);
      wait_accepted(early);
      clk_cycles(60);
      bad = make_segment(first, 1, 1000, 1000);
      bad.seq[31:0] = bad.seq[31:0] ^ 32'h1;
      submit(bad);
      last = send(first, 2, 2000, 1000);
      wait_emitted(last, 50);

      next = make_record(second_session, 600, first.slot);
      next.seq = first.seq;
      next.encrypt();
      open_record(next);
      void'(send(next, 0, 0, 200));
      void'(send(next, 3, 200, 400));
      wait_rd(next);
      clk_cycles(100);
      held.hold = 0;
      drain();
      release_done_slots();
      if (errors != errors_before)
        fail($sformatf("slot %0d opened again with the same seq_lo: the new record's tag took the failed record's partials",
                       next.slot));
      else
        note_case("MESSAGE_SEQUENCE_CHECK (same seq_lo)");
    endtask

    // A 2,048-byte segment whose plaintext is held until the keystream FIFO
    // is full. The limits are the release-to-last-beat times of the current
    // ring. The ring must resume in the cycle the FIFO has room again,
    // because a refill that starts one cycle late shifts every later block.
    task automatic fifo_refill(int session);
      int limit;
      limit = sessions[session].aes256 ? 235 : 175;
      for (int e = 0; e < 4; e++) begin
        Record  rec;
        Packet  p;
        longint start;
        drain();
        rec = make_record(session, 4096);
        open_record(rec);
        p = make_segment(rec, e, 0, 2048);
        p.hold = 1;
        submit(p);
        wait_accepted(p);
        clk_cycles(400);
        start  = cycle;
        p.hold = 0;
        wait_emitted(p, 0);
        if (cycle - start > limit)
          fail($sformatf("engine %0d: segment took %0d cycles after a full keystream FIFO, limit %0d",
                         e, cycle - start, limit));
      end
      release_done_slots();
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================

    task automatic test_workload();
      longint  start;
      longint  warm;
      longint  span;
      int      spray;
      real     gbps;
      realtime from_ns;
      realtime to_ns;

      commit_session(1, random_session(1));
      commit_session(2, random_session(1));
      latency_probe(1);

      warm = 1500;
      span = 6000;
      void'($value$plusargs("window=%d", span));
      start = cycle;
      spray = 0;
      while (cycle < start + warm + span) begin
        int lowest;
        lowest = 0;
        for (int e = 1; e < 4; e++)
          if (queued(e) < queued(lowest))
            lowest = e;
        if (queued(lowest) < 2 && free_slots() > 20) begin
          Record rec;
          if (chance(15)) begin
            rec = make_record(urange(1, 2), 16384);
            open_record(rec);
            send_record(rec, 1024, spray, 0, 1);
            spray = (spray + 1) % 4;
          end else begin
            rec = make_record(urange(1, 2), 1024);
            open_record(rec);
            send_record(rec, 1024, lowest, 0, 0);
          end
        end
        if (cycle == start + warm) begin
          window_open = 1;
          from_ns     = $realtime;
        end
        @(posedge clk);
        release_done_slots();
      end
      window_open = 0;
      to_ns       = $realtime;
      drain();

      gbps = 8.0 * window_bytes / (window_cycles * period_ns);
      $display("tb: workload window %0.3f ns to %0.3f ns", from_ns, to_ns);
      $display("tb: workload window %0d cycles, %0d payload bytes on pt", window_cycles, window_bytes);
      $display("FIGURE throughput_gbps %0.1f", gbps);
      if (gbps < 188.5)
        fail($sformatf("throughput %0.1f Gb/s is below 188.5", gbps));
    endtask

    // ========================================================================
    // Test: mixed_keys
    // ========================================================================

    task automatic test_mixed_keys();
      commit_session(1, random_session(1));
      commit_session(2, random_session(0));
      commit_session(3, random_session(0));
      commit_session(4, random_session(1));
      latency_probe(2);

      // alternating key sizes on one engine
      for (int i = 0; i < 12; i++) begin
        Record wide;
        Record narrow;
        wide   = make_record(1 + 3 * (i % 2), urange(64, 1024));
        narrow = make_record(2 + (i % 2), urange(64, 1024));
        open_record(wide);
        open_record(narrow);
        send_record(wide, 512, 0, 0, 0);
        send_record(narrow, 512, 0, 0, 0);
      end
      drain();
      release_done_slots();

      // 48 bytes of AES-256 at offset 0 right before AES-128 segments
      for (int i = 0; i < 24; i++) begin
        Record first;
        Record second;
        first  = make_record(1, 48);
        second = make_record(2 + (i % 2), urange(16, 96));
        open_record(first);
        open_record(second);
        send_record(first, 48, i % 4, 0, 0);
        send_record(second, 48, i % 4, 0, 0);
        if (i % 8 == 7) begin
          drain();
          release_done_slots();
        end
      end
      drain();
      release_done_slots();

      // random sizes and key sizes on all engines
      for (int i = 0; i < 40; i++) begin
        Record rec;
        rec = make_record(urange(1, 4), urange(1, 700));
        open_record(rec);
        send_record(rec, urange(16, 300), urange(0, 3), 0, chance(50));
        if (free_slots() < 32 || i % 10 == 9) begin
          drain();
          release_done_slots();
        end
      end
      drain();
      release_done_slots();

      // refill after a full keystream FIFO, both key sizes
      fifo_refill(1);
      fifo_refill(2);
    endtask

    // ========================================================================
    // Test: long_records
    // ========================================================================

    task automatic test_long_records();
      int     lengths [4];
      longint start;
      real    gbps;

      commit_session(1, random_session(1));
      commit_session(2, random_session(0));
      latency_probe(1);

      // longest records, one opening with a 16-byte segment
      lengths = '{16336, 16337, 16384, 16385};
      for (int r = 0; r < 4; r++) begin
        Record rec;
        int    offset;
        int    engine;
        rec = make_record((r == 1) ? 2 : 1, lengths[r]);
        open_record(rec);
        offset = 0;
        engine = r;
        if (r == 3) begin
          void'(send(rec, engine, 0, 16));
          offset = 16;
          engine = (engine + 1) % 4;
        end
        while (offset < rec.length) begin
          int length;
          length = rec.length - offset;
          if (length > 4000)
            length = urange(1000, 4000);
          void'(send(rec, engine, offset, length));
          offset += length;
          engine = (engine + 1) % 4;
        end
      end
      drain();
      release_done_slots();

      // about 1 KB segments at offsets that are not multiples of 16
      start = cycle;
      while (cycle < start + 5500) begin
        int lowest;
        lowest = 0;
        for (int e = 1; e < 4; e++)
          if (queued(e) < queued(lowest))
            lowest = e;
        if (queued(lowest) < 2 && free_slots() > 20) begin
          Record rec;
          int    offset;
          int    engine;
          rec = make_record(1, 4096);
          open_record(rec);
          offset = 0;
          engine = lowest;
          while (offset < rec.length) begin
            int    length;
            Packet p;
            length = (offset == 0) ? 1024 + urange(1, 15) : 1024 + urange(-15, 15);
            if (offset + length > rec.length || rec.length - offset - length < 16)
              length = rec.length - offset;
            p = make_segment(rec, engine, offset, length);
            p.early = 1;
            submit(p);
            offset += length;
            engine = (engine + 1) % 4;
          end
        end
        if (cycle == start + 1500)
          window_open = 1;
        @(posedge clk);
        release_done_slots();
      end
      window_open = 0;
      drain();
      gbps = 8.0 * window_bytes / (window_cycles * period_ns);
      $display("tb: unaligned 1 KB segments: %0.1f Gb/s over %0d cycles", gbps, window_cycles);
      if (gbps < 188.5)
        fail($sformatf("throughput with unaligned segments %0.1f Gb/s is below 188.5", gbps));
    endtask

    // ========================================================================
    // Test: park
    // ========================================================================

    // R's last segment A and a retransmission B of it park on engine 0, B in
    // the entry that X's segment freed. One answer releases both, and A must
    // leave first. B carries other plaintext so that the two can be told apart.
    task automatic park_release_order(int session);
      Record r;
      Record x;
      Packet head;
      Packet only;
      Packet a;
      Packet b;
      drain();
      r = make_record(session, 400);
      x = make_record(session, 64);
      open_record(r);
      open_record(x);
      head = make_segment(r, 1, 0, 200);
      head.hold = 1;
      submit(head);
      only = send(x, 0, 0, 64);
      a    = send(r, 0, 200, 200);
      wait_emitted(only, 0);
      wait_plaintext(a);

      b = make_segment(r, 0, 200, 200, 1);
      for (int j = 0; j < 200; j++)
        b.plain[j] = 8'(rand32());
      b.fresh_plain = 1;
      submit(b);
      wait_plaintext(b);
      clk_cycles(100);
      if (a.emitted || b.emitted)
        fail("park order case: a segment of the incomplete record left before its answer");
      head.hold = 0;
      drain();
      release_done_slots();
      if (a.emitted && b.emitted && b.emit_cycle < a.emit_cycle)
        fail($sformatf("engine 0: retransmission of slot %0d offset 200 left at cycle %0d, before the segment accepted ahead of it (cycle %0d), though one answer released both",
                       r.slot, b.emit_cycle, a.emit_cycle));
      else
        note_case("RELEASE_IN_ACCEPTANCE_ORDER");
    endtask

    // Four last segments park on engine 0 while their records' heads are held
    // on the other engines. Once the youngest of them has left, a fifth
    // segment finds three segments parked and must park at once. The
    // youngest head goes first on engine 1, so that it can be let go alone.
    task automatic park_entry_free(int session);
      Record  records [4];
      Packet  heads [4];
      Packet  lasts [4];
      Record  fifth;
      Packet  p;
      longint start;
      drain();
      for (int k = 0; k < 4; k++) begin
        records[k] = make_record(session, 128);
        open_record(records[k]);
      end
      foreach (heads[i]) begin
        int k;
        k = (i + 3) % 4;
        heads[k] = make_segment(records[k], 1 + k % 3, 0, 64);
        heads[k].hold = 1;
        submit(heads[k]);
      end
      for (int k = 0; k < 4; k++)
        lasts[k] = send(records[k], 0, 64, 64);
      foreach (lasts[k])
        wait_plaintext(lasts[k]);
      clk_cycles(100);
      heads[3].hold = 0;
      wait_emitted(lasts[3], 20);

      fifth = make_record(session, 64);
      open_record(fifth);
      p = send(fifth, 0, 0, 64);
      start = cycle;
      while (!p.pt_done && cycle < start + 400)
        @(posedge clk);
      if (!p.pt_done)
        fail($sformatf("engine 0: a segment to be parked took no plaintext for %0d cycles with three segments parked",
                       cycle - start));
      else
        note_case("PARK_ENTRY_FREE_ON_LEAVING");
      for (int k = 0; k < 3; k++)
        heads[k].hold = 0;
      drain();
      release_done_slots();
    endtask

    task automatic test_park();
      Record a;
      Record b;
      Record x;
      Record y;
      Packet p;

      commit_session(1, random_session(1));
      commit_session(2, random_session(0));
      latency_probe(1);

      // last segment of exactly the park buffer's size
      a = make_record(1, 16384);
      open_record(a);
      void'(send(a, 1, 0, 4096));
      void'(send(a, 2, 4096, 4096));
      void'(send(a, 0, 8192, 8192));

      // one beat longer: emitted at once with the error flag, no tag
      b = make_record(2, 16400);
      open_record(b);
      void'(send(b, 3, 0, 8192));
      void'(send(b, 3, 8192, 8208));
      drain();
      release_done_slots();

      // Two parked segments on engine 0: x waits for a slow middle segment on
      // engine 1, y completes first and must leave between direct packets.
      x = make_record(1, 3000);
      open_record(x);
      void'(send(x, 0, 0, 1000));
      p = make_segment(x, 1, 1000, 1000);
      p.pre_delay = 2500;
      submit(p);
      void'(send(x, 0, 2000, 1000));
      y = make_record(2, 700);
      open_record(y);
      void'(send(y, 2, 0, 300));
      void'(send(y, 0, 300, 400));
      for (int i = 0; i < 6; i++) begin
        Record z;
        z = make_record(1, 2000);
        open_record(z);
        p = make_segment(z, 0, 0, 1000);
        p.gap_percent = 20;
        submit(p);
        void'(send(z, 3, 1000, 1000));
      end
      drain();
      release_done_slots();

      // many narrow records parked across all engines
      for (int i = 0; i < 40; i++) begin
        Record rec;
        rec = make_record(urange(1, 2), urange(1, 900));
        open_record(rec);
        send_record(rec, urange(32, 400), urange(0, 3), 10, 1);
        if (free_slots() < 32)
          release_done_slots();
      end
      drain();
      release_done_slots();

      // tag answers against the combiner's other work
      full_park_retransmit(1);
      pending_against_completion(2);
      partials_back_to_back(1);
      open_against_partials(2);

      // release order and entry reuse
      park_release_order(1);
      park_entry_free(1);
    endtask

    // ========================================================================
    // Test: bist
    // ========================================================================

    task automatic start_bist_expect(bit refused, string what);
      bit slverr;
      apb_write(ADDR_BIST_CTRL, 1, slverr);
      if (slverr != refused)
        fail($sformatf("BIST start %s: PSLVERR %0d, expected %0d", what, slverr, refused));
    endtask

    // poll STATUS until bist_busy clears, keeping the last word and the last
    // time busy read 1
    bit [31:0] bist_status;
    realtime   bist_last_busy;

    task automatic wait_bist();
      int polls;
      polls          = 0;
      bist_last_busy = 0;
      read_status(bist_status);
      while (bist_status[ST_BIST_BUSY] && polls < 20000) begin
        bist_last_busy = $realtime;
        read_status(bist_status);
        polls++;
      end
      if (bist_last_busy == 0)
        fail("bist_busy never read 1 after the start");
      if (bist_status[ST_BIST_BUSY])
        fail("BIST never finished");
    endtask

    // +bist_result gives the macros that +stuck_cell makes faulty
    task automatic check_bist_result(bit [31:0] status);
      bit [31:0] data;
      if (!status[ST_BIST_DONE])
        fail("bist_done is 0 after BIST");
      if (status[ST_BIST_FAIL] != (bist_expected != 0))
        fail($sformatf("bist_fail is %0d, BIST_RESULT expected 0x%08x", status[ST_BIST_FAIL], bist_expected));
      apb_read(ADDR_BIST_RESULT, data);
      if (data != bist_expected)
        fail($sformatf("BIST_RESULT 0x%08x, expected 0x%08x", data, bist_expected));
    endtask

    // A descriptor for a closed slot is presented on sd0 around the cycle in
    // which a BIST start reaches the core, one clk cycle later on each try,
    // until a test runs. A descriptor accepted before the readies fall must
    // make the core refuse the start, so a test that runs must have taken the
    // descriptor only after its end. Session 77 is never committed, so the
    // segment's data is not judged whichever way the start goes.
    task automatic start_against_descriptor();
      Record rec;
      int    refusals;
      bit    ran;
      pulse_reset(1);
      clk_cycles(2 * RESET_GRACE);
      wait_core_out_of_reset();
      forget_sessions();
      rec = new;
      rec.slot    = 250;
      rec.session = 77;
      rec.length  = 64;
      rec.seq     = 48'({rand32(), rand32()});
      rec.plain   = new[64];
      for (int i = 0; i < 64; i++)
        rec.plain[i] = 8'(rand32());
      rec.rd_accepted  = 1;
      rec.observed     = new[64];
      rec.observed_set = new[64];
      refusals = 0;
      ran      = 0;
      for (int offset = 12; offset <= 28 && !ran; offset++) begin
        Packet     p;
        bit        slverr;
        bit [31:0] status;
        longint    written;
        wait_status((1 << ST_IDLE) | (1 << ST_OPEN) | (1 << ST_BIST_BUSY), 1 << ST_IDLE, 100,
                    "idle before a start against a descriptor");
        p = make_segment(rec, 0, 0, 64);
        p.sd_hold = 1;
        submit(p);
        fork
          apb_write(ADDR_BIST_CTRL, 1, slverr);
          begin
            do
              @(posedge pclk);
            while (!(apb_psel && !apb_penable));
            clk_cycles(offset);
            p.sd_hold = 0;
          end
        join
        written = cycle;
        if (!slverr) begin
          wait_status(1 << ST_BIST_BUSY, 0, 2000, "bist_busy after a start against a descriptor");
          read_status(status);
          if (status[ST_BIST_DONE]) begin
            ran = 1;
            if (p.accepted && p.accept_cycle < written + 1000)
              fail($sformatf("BIST ran although sd0 took a descriptor %0d clk cycles after the start write (try %0d)",
                             p.accept_cycle - written, offset));
          end else begin
            refusals++;
            if (status[ST_BIST_FAIL])
              fail($sformatf("STATUS 0x%02x after a start refused for a descriptor", status));
          end
        end
        drain();
        clk_cycles(50);
      end
      if (refusals == 0 || !ran)
        fail($sformatf("start against a descriptor: %0d refusals and %0s test run over the sweep",
                       refusals, ran ? "a" : "no"));
      else
        note_case($sformatf("BIST start against a descriptor (%0d refusals)", refusals));
    endtask

    task automatic test_bist();
      Record     rec;
      Packet     p;
      Packet     held;
      bit [31:0] status;
      int        closed_slot;
      realtime   begin_time;
      realtime   last_busy;

      commit_session(1, random_session(1));
      latency_probe(1);

      // parked segment holds its record open
      rec = make_record(1, 2000);
      open_record(rec);
      p = make_segment(rec, 1, 0, 1000);
      p.pre_delay = 3000;
      submit(p);
      void'(send(rec, 0, 1000, 1000));
      clk_cycles(2000);
      read_status(status);
      if (!status[ST_OPEN])
        fail("records_open is 0 with a segment parked");
      start_bist_expect(1, "with a segment parked");
      drain();

      // mid-segment with a record open
      rec = make_record(1, 3000);
      open_record(rec);
      p = make_segment(rec, 3, 0, 3000);
      p.gap_percent = 60;
      submit(p);
      clk_cycles(800);
      start_bist_expect(1, "mid-segment");
      drain();

      // Slots stay open for retransmissions until a reset, so BIST can only
      // start after one.
      pulse_reset(1);
      clk_cycles(2 * RESET_GRACE);
      wait_core_out_of_reset();
      forget_sessions();
      commit_session(1, random_session(1));

      // a segment of a slot that is not open keeps an engine busy with no record open
      closed_slot = 200;
      rec = new;
      rec.slot    = closed_slot;
      rec.session = 1;
      rec.length  = 4096;
      rec.seq     = 48'({rand32(), rand32()});
      rec.plain   = new[4096];
      for (int i = 0; i < 4096; i++)
        rec.plain[i] = 8'(rand32());
      rec.rd_accepted  = 1;
      rec.observed     = new[4096];
      rec.observed_set = new[4096];
      p = make_segment(rec, 2, 0, 4096);
      p.gap_percent = 60;
      submit(p);
      clk_cycles(600);
      read_status(status);
      if (status[ST_IDLE])
        fail("engines_idle is 1 while a segment streams");
      if (status[ST_OPEN])
        fail("records_open is 1 with no record opened");
      start_bist_expect(1, "while an engine streams");
      drain();

      // the engine streams on correctly after the refusal
      void'(send(rec, 2, 0, 1000));
      drain();

      // A start that the APB side takes from its copy of STATUS while a
      // record arrives. The core sees the record and refuses, and neither
      // bist_done nor bist_fail is set.
      wait_status((1 << ST_IDLE) | (1 << ST_OPEN), 1 << ST_IDLE, 100, "idle before a start the core refuses");
      rec = make_record(1, 600);
      open_record(rec);
      send_record(rec, 300, 0, 0, 1);
      begin
        bit slverr;
        apb_write(ADDR_BIST_CTRL, 1, slverr);
        if (!slverr) begin
          wait_status(1 << ST_BIST_BUSY, 0, 100, "bist_busy after a start the core refused");
          read_status(status);
          if (status[ST_BIST_DONE] || status[ST_BIST_FAIL])
            fail($sformatf("STATUS 0x%02x after a start the core refused", status));
          note_case("BIST start refused by the core");
        end
      end
      drain();
      pulse_reset(1);
      clk_cycles(2 * RESET_GRACE);
      wait_core_out_of_reset();
      forget_sessions();
      commit_session(1, random_session(1));

      wait_status((1 << ST_IDLE) | (1 << ST_OPEN), 1 << ST_IDLE, 100, "idle before BIST");
      // a record and a segment descriptor held valid through BIST must wait
      start_bist_expect(0, "when idle");
      begin_time = $realtime;
      bist_first_ready = 0;
      pclk_cycles(3);
      bist_window  = 1;
      watchdog_off = 1;

      // BIST leaves every session invalid, so the held record fails
      forget_sessions();
      rec = make_record(1, 64);
      open_record(rec);
      held = send(rec, 0, 0, 64);
      wait_bist();
      bist_window = 0;
      status      = bist_status;
      last_busy   = bist_last_busy;
      $display("tb: BIST ran for about %0.0f ns", last_busy - begin_time);

      // STATUS lags the core by the mirror's round trip, up to about 15 pclk cycles
      if (bist_first_ready != 0 && bist_first_ready < last_busy - 15.0 * PCLK_NS)
        fail($sformatf("a ready rose at %0.1f ns while BIST ran (busy read at %0.1f ns)",
                       bist_first_ready, last_busy));
      watchdog_off  = 0;
      last_progress = cycle;
      check_bist_result(status);
      drain();

      // a new commit brings traffic back
      commit_session(1, random_session(0));
      for (int i = 0; i < 8; i++) begin
        rec = make_record(1, urange(100, 2000));
        open_record(rec);
        send_record(rec, 600, i % 4, 0, 1);
      end
      drain();

      start_against_descriptor();
    endtask

    // ========================================================================
    // Test: bist_faults
    // ========================================================================

    // BIST straight after reset, with the cells of +stuck_cell faulty. The
    // traffic after it keeps clear of them: each engine takes fewer than 63
    // FIFO entries and parks 4 beats, and session 255 and slot 255 are not
    // used.
    task automatic test_bist_faults();
      wait_status((1 << ST_IDLE) | (1 << ST_OPEN), 1 << ST_IDLE, 100, "idle before BIST");
      start_bist_expect(0, "after reset");
      wait_bist();
      check_bist_result(bist_status);

      commit_session(1, random_session(1));
      latency_probe(1);
    endtask

    // ========================================================================
    // Test: rekey
    // ========================================================================

    task automatic test_rekey();
      Record a;
      Record b;
      Record c;
      Record d;
      Record e;
      Packet p;

      commit_session(1, random_session(1));
      commit_session(2, random_session(0));
      latency_probe(1);

      // first send of a record, then a new key on another index
      a = make_record(1, 3000);
      open_record(a);
      void'(send(a, 0, 0, 1000));
      void'(send(a, 1, 1000, 1000));
      void'(send(a, 2, 2000, 1000));
      drain();
      commit_session(3, random_session(1));

      // retransmit middle and last on session 1, compared with the first send
      void'(send(a, 3, 1000, 1000, 1));
      void'(send(a, 0, 2000, 1000, 1));
      void'(send(a, 1, 0, 1000, 1));
      c = make_record(3, 900);
      open_record(c);
      send_record(c, 300, 2, 0, 1);
      drain();

      // retransmission before the record completes: the last one parks until then
      b = make_record(2, 2500);
      open_record(b);
      p = make_segment(b, 0, 0, 1000);
      p.pre_delay = 1500;
      submit(p);
      void'(send(b, 1, 1000, 1000));
      void'(send(b, 2, 2000, 500));
      clk_cycles(300);
      void'(send(b, 3, 2000, 500, 1));
      void'(send(b, 3, 1000, 1000, 1));
      drain();
      void'(send(b, 2, 2000, 500, 1));
      drain();

      // stale slot: the slot is opened again and the old record's last segment
      // comes back, so its sequence no longer matches
      release_done_slots();
      d = make_record(2, 500, b.slot);
      d.seq[31:0] = ~b.seq[31:0];
      d.encrypt();
      open_record(d);
      while (!d.rd_accepted)
        @(posedge clk);
      void'(send(b, 1, 2000, 500, 1));
      send_record(d, 250, 0, 0, 1);
      drain();
      release_done_slots();

      // sequence mismatch on a first-send segment fails the record
      e = make_record(1, 1500);
      open_record(e);
      void'(send(e, 0, 0, 500));
      p = make_segment(e, 1, 500, 500);
      p.seq[31:0] = p.seq[31:0] ^ 32'h1;
      submit(p);
      wait_emitted(p);
      void'(send(e, 2, 500, 500));
      void'(send(e, 3, 1000, 500));
      drain();
      void'(send(e, 0, 1000, 500, 1));
      drain();
      release_done_slots();

      // model counterexamples on reopened slots
      reopen_after_last_out(2);
      stale_j0(1);
      open_against_pending(3);
      for (int entry = 0; entry < 4; entry++)
        answer_while_releasing(3, entry);

      // Key updates on new indexes while records of other sessions are
      // combined, so that the power table writes meet the combiner's reads.
      begin
        int     used [$];
        Session keys [3];
        used = '{1, 2};
        fork
          background_traffic(cycle + 4000, used, 2000);
          begin
            for (int i = 0; i < 3; i++) begin
              clk_cycles(300);
              keys[i] = random_session(i % 2);
              commit_session(4 + i, keys[i]);
            end
          end
        join
        drain();
        release_done_slots();
        for (int i = 0; i < 3; i++)
          expect_keys(4 + i, keys[i], i);
      end

      // more records on the new key
      for (int i = 0; i < 10; i++) begin
        Record rec;
        rec = make_record(urange(1, 3), urange(16, 1500));
        open_record(rec);
        send_record(rec, urange(100, 600), urange(0, 3), 0, 1);
      end
      drain();
      release_done_slots();

      // two records of one slot on two sessions with one seq_lo
      same_sequence_reopen(1, 3);
    endtask

    // ========================================================================
    // Test: errors
    // ========================================================================

    task automatic test_errors();
      Record     rec;
      Packet     p;
      bit [31:0] data;
      bit [31:0] err_start;
      bit [31:0] rec_start;
      longint    tags_start;
      longint    errors_start;
      bit        slverr;
      Session    pending;
      Record     longs [4];
      Record     short_one;

      // registers
      read_expect(ADDR_ID, 32'h544C5354, "ID");
      for (int i = 0; i < 15; i++)
        apb_write_ok(staging_address(i), 32'h01010101 * (i + 1) ^ 32'h80402010);
      staged_known = 0;
      begin
        bit [11:0] unmapped [11];
        unmapped = '{12'h008, 12'h00c, 12'h04c, 12'h054, 12'h058, 12'h068, 12'h06c, 12'h078,
                     12'h100, 12'h7fc, 12'hffc};
        foreach (unmapped[i]) begin
          apb_write(unmapped[i], 32'hffffffff, slverr);
          if (slverr)
            fail($sformatf("write of unmapped 0x%03x got PSLVERR", unmapped[i]));
          read_expect(unmapped[i], 0, "unmapped address");
        end
      end
      apb_write(ADDR_ID, 0, slverr);
      read_expect(ADDR_ID, 32'h544C5354, "ID after a write");
      for (int i = 0; i < 15; i++)
        read_expect(staging_address(i), 32'h01010101 * (i + 1) ^ 32'h80402010, "staging register");

      commit_session(1, random_session(1));
      commit_session(2, random_session(0));
      latency_probe(1);

      // tags returned, read once the mirrors have caught up
      pclk_cycles(20);
      apb_read(ADDR_REC_COUNT, rec_start);
      apb_read(ADDR_ERR_COUNT, err_start);
      tags_start   = tags_checked;
      errors_start = error_packets;
      for (int i = 0; i < 6; i++) begin
        rec = make_record(urange(1, 2), urange(20, 800));
        open_record(rec);
        send_record(rec, 300, i % 4, 0, 1);
      end
      drain();
      release_done_slots();
      pclk_cycles(20);
      read_expect(ADDR_REC_COUNT, rec_start + 32'(tags_checked - tags_start), "REC_COUNT");
      read_expect(ADDR_ERR_COUNT, err_start, "ERR_COUNT with no errors");

      // session never committed
      rec = make_record(200, 300);
      open_record(rec);
      void'(send(rec, 0, 0, 100));
      void'(send(rec, 1, 100, 200));

      // slot not open
      rec = new;
      rec.slot    = 250;
      rec.session = 1;
      rec.length  = 600;
      rec.seq     = 48'({rand32(), rand32()});
      rec.plain   = new[600];
      rec.rd_accepted  = 1;
      rec.observed     = new[600];
      rec.observed_set = new[600];
      void'(send(rec, 2, 0, 200));
      void'(send(rec, 3, 200, 400));
      drain();

      // offset + length beyond len, then the real last segment gets the failure
      rec = make_record(1, 512);
      open_record(rec);
      void'(send(rec, 0, 0, 256));
      p = make_segment(rec, 1, 256, 344);
      p.eor = 0;
      submit(p);
      wait_emitted(p);
      void'(send(rec, 2, 256, 256));

      // eor set early and eor missing at the end
      rec = make_record(2, 512);
      open_record(rec);
      p = make_segment(rec, 0, 0, 256);
      p.eor = 1;
      submit(p);
      p = make_segment(rec, 1, 256, 256);
      p.eor = 0;
      submit(p);
      wait_emitted(p);
      void'(send(rec, 2, 0, 256));
      void'(send(rec, 3, 256, 256));
      drain();
      release_done_slots();
      pclk_cycles(20);
      read_expect(ADDR_ERR_COUNT, err_start + 32'(error_packets - errors_start), "ERR_COUNT");

      // COMMIT and BIST_CTRL while a commit is busy
      pending = random_session(1);
      stage_session(pending);
      apb_write(ADDR_COMMIT, commit_word(5, 1, 1), slverr);
      if (slverr)
        fail("first COMMIT got PSLVERR");
      apb_write(ADDR_COMMIT, commit_word(6, 1, 1), slverr);
      if (!slverr)
        fail("COMMIT while commit_busy was accepted");
      apb_write(ADDR_BIST_CTRL, 1, slverr);
      if (!slverr)
        fail("BIST_CTRL while commit_busy was accepted");
      wait_status(1 << ST_COMMIT_BUSY, 0, 400, "commit");
      expect_keys(5, pending, 0);
      expect_invalid(6, 1);

      // COMMIT with valid = 0 takes a session out of use
      invalidate_session(5);
      expect_invalid(5, 2);

      // four longest-but-one records opened back to back, then a short one
      for (int r = 0; r < 4; r++) begin
        longs[r] = make_record(2, 16336);
        open_record(longs[r]);
      end
      short_one = make_record(1, 16);
      open_record(short_one);
      void'(send(short_one, 0, 0, 16));
      drain();
      for (int r = 0; r < 4; r++)
        send_record(longs[r], 4084, r, 0, 1);
      drain();
      release_done_slots();

      // core reset in the middle of a commit's power table writes
      for (int step = 0; step < 6; step++) begin
        stage_session(random_session(1));
        apb_write(ADDR_COMMIT, commit_word(7, 1, 1), slverr);
        clk_cycles(4 + 9 * step);
        pulse_reset(1);
        forget_sessions();
        clk_cycles(2 * RESET_GRACE);
        wait_status(1 << ST_COMMIT_BUSY, 0, 400, "commit_busy after rst_n");
        wait_core_out_of_reset();
        expect_invalid(7, step % 4);
      end

      // model counterexamples, from slots closed by the last reset
      commit_session(1, random_session(1));
      commit_session(2, random_session(0));
      tight_segments(1);
      stale_reject(2);
      overlapping_sends(1);
      empty_segment(2);
      quiet_reject(1);

      // segments accepted before their slot is opened again
      retransmit_before_open(1);
      failed_before_open(1);
    endtask

    // ========================================================================
    // Test: backpressure
    // ========================================================================

    // Retransmit the tail and a head of each finished record, on two engines so
    // that the parked tail and the direct head never meet in one queue.
    function automatic void retransmit_finished(ref Record waiting [$]);
      for (int i = waiting.size() - 1; i >= 0; i--) begin
        Record rec;
        int    at;
        int    engine;
        rec = waiting[i];
        if (rec.packets_left == 0 && rec.rd_accepted && rec.first_send_waiting == 0) begin
          at     = urange(0, rec.length - 1);
          engine = urange(0, 3);
          void'(send(rec, engine, at, rec.length - at, 1));
          void'(send(rec, (engine + 1) % 4, 0, urange(1, rec.length - 1), 1));
          rec.retransmit_later = 0;
          waiting.delete(i);
        end
      end
    endfunction

    task automatic test_backpressure();
      Record waiting [$];
      int    count;
      commit_session(1, random_session(1));
      commit_session(2, random_session(0));
      commit_session(3, random_session(1));
      commit_session(4, random_session(0));
      latency_probe(3);

      count = 75;
      void'($value$plusargs("records=%d", count));
      for (int i = 0; i < count; i++) begin
        Record rec;
        int    offset;
        if (i % 15 == 0)
          for (int e = 0; e < 4; e++)
            ct_ready_percent[e] = urange(20, 100);
        while (free_slots() < 16) begin
          @(posedge clk);
          retransmit_finished(waiting);
          release_done_slots();
        end
        rec = make_record(urange(1, 4), chance(20) ? urange(1, 64) : urange(65, 4000));
        open_record(rec);
        offset = 0;
        while (offset < rec.length) begin
          int    length;
          Packet p;
          length = urange(1, 1200);
          if (length > rec.length - offset)
            length = rec.length - offset;
          if (offset + length == rec.length && length > 8192)
            length = 8192;
          p = make_segment(rec, urange(0, 3), offset, length);
          p.gap_percent = urange(0, 40);
          p.early       = chance(50);
          submit(p);
          offset += length;
        end

        if (chance(15) && rec.length > 32) begin
          rec.retransmit_later = 1;
          waiting.push_back(rec);
        end
        retransmit_finished(waiting);
        while (queued(0) + queued(1) + queued(2) + queued(3) > 10) begin
          @(posedge clk);
          release_done_slots();
        end
      end
      drain();
      retransmit_finished(waiting);
      drain();
      if (waiting.size() > 0)
        fail("records kept for retransmission never finished");
      for (int e = 0; e < 4; e++)
        ct_ready_percent[e] = 100;
    endtask

    // ========================================================================
    // Test: held_plaintext
    // ========================================================================

    // Twelve 64-byte segments on engine 0 whose plaintext is held, so the
    // ones already dispatched owe their HASH until the hold is let go.
    function automatic Record held_record(int session, int slot, ref Packet held [$]);
      Record rec;
      rec = make_record(session, 768, slot);
      open_record(rec);
      for (int i = 0; i < 12; i++) begin
        Packet p;
        p = make_segment(rec, 0, 64 * i, 64);
        p.hold = 1;
        submit(p);
        held.push_back(p);
      end
      return rec;
    endfunction

    // One 64-byte segment on `engine` for a new record of `slot`, with a
    // seq_lo not in `used`
    function automatic Packet reuse_slot(int session, int slot, int engine, ref bit [31:0] used [$]);
      Record rec;
      Packet p;
      bit    clash;
      rec = make_record(session, 64, slot);
      do begin
        clash = 0;
        foreach (used[i])
          if (used[i] == rec.seq[31:0])
            clash = 1;
        if (clash)
          rec.seq[31:0] = rec.seq[31:0] + 1;
      end while (clash);
      rec.encrypt();
      used.push_back(rec.seq[31:0]);
      open_record(rec);
      p = make_segment(rec, engine, 0, 64);
      p.early = 1;
      submit(p);
      return p;
    endfunction

    // A record of 1 to 600 bytes in one to three segments on engines 1 to 3.
    // The record-ending segment is returned.
    function automatic Packet spread_record(int session, int slot);
      Record rec;
      Packet p;
      int    offset;
      rec = make_record(session, urange(1, 600), slot);
      open_record(rec);
      offset = 0;
      for (int i = 0; i < 3 && offset < rec.length; i++) begin
        int length;
        length = rec.length - offset;
        if (i < 2 && length > 1 && chance(60))
          length = urange(1, length - 1);
        p = make_segment(rec, urange(1, 3), offset, length);
        p.early = chance(50);
        submit(p);
        offset += length;
      end
      return p;
    endfunction

    task automatic wait_left(Packet p, longint deadline);
      while (!p.emitted && cycle < deadline)
        @(posedge clk);
    endtask

    // where an unfinished record stands
    function automatic string progress(Packet p);
      if (!p.rec.rd_accepted)
        return "its record descriptor is not accepted";
      if (rd_ready !== 1'b1 && rd_queue.size() == 0)
        return $sformatf("rd_ready has stayed 0 for the %0d cycles since its record descriptor was taken",
                         cycle - p.rec.rd_cycle);
      if (!p.accepted)
        return "its segment descriptor is not accepted";
      if (!p.pt_done)
        return "its plaintext is not taken";
      return "its segment has not left ct";
    endfunction

    // The OPEN of a record has written once rd_ready rises after its transfer.
    task automatic wait_opened(Record rec, longint deadline, output bit opened);
      opened = 0;
      while (!rec.rd_accepted && cycle < deadline)
        @(posedge clk);
      while (rec.rd_accepted && !opened && cycle < deadline) begin
        @(posedge clk);
        opened = (rd_ready === 1'b1);
      end
    endtask

    // The run ends here, because the records behind a missed deadline would
    // only wait for the watchdog.
    task automatic give_up(string message);
      fail(message);
      finish_run();
    endtask

    // A held record shows nothing unless some of its segments were
    // dispatched and so owe a HASH.
    task automatic held_dispatched(Packet held [$], string name);
      for (int i = 0; i < 1000 && !held[0].accepted; i++)
        @(posedge clk);
      if (!held[0].accepted)
        give_up($sformatf("held_plaintext: no segment of %s was dispatched to engine 0", name));
    endtask

    task automatic held_untaken(Packet held [$], string name);
      foreach (held[i])
        if (held[i].pt_done || held[i].emitted)
          give_up($sformatf("held_plaintext: segment offset %0d of %s went through while its plaintext was held",
                            held[i].offset, name));
    endtask

    task automatic release_held(Packet held [$], string name, output longint took);
      longint start;
      start = cycle;
      foreach (held[i])
        held[i].hold = 0;
      wait_left(held[11], start + HELD_RELEASE_BOUND);
      if (!held[11].emitted)
        give_up($sformatf("held_plaintext: %s (slot %0d) not done %0d cycles after its plaintext was let go, %s",
                          name, held[11].slot, cycle - start, progress(held[11])));
      took = held[11].emit_cycle - start;
    endtask

    task automatic test_held_plaintext();
      Record     held;
      Packet     parts [$];
      Packet     last;
      bit [31:0] used [$];
      bit        taken [256];
      int        slots [10];
      Packet     tails [10];
      int        opened;
      int        finished;
      longint    start;
      longint    reuse_cycles;
      longint    mix_cycles;
      longint    first_release;
      longint    second_release;

      commit_session(1, random_session(1));
      latency_probe(1);

      // R0 held on engine 0, slot 5 reused on engine 1
      held = held_record(1, 0, parts);
      clk_cycles(500);
      held_dispatched(parts, "R0");
      start = cycle;
      for (int k = 1; k <= 8; k++) begin
        last = reuse_slot(1, 5, 1, used);
        wait_left(last, start + REUSE_BOUND);
        if (!last.emitted)
          give_up($sformatf("held_plaintext: A%0d (slot 5) not done %0d cycles after A1 was presented (bound %0d), %s, while R0's plaintext is held on engine 0",
                            k, cycle - start, REUSE_BOUND, progress(last)));
      end
      reuse_cycles = last.emit_cycle - start;
      held_untaken(parts, "R0");
      release_held(parts, "R0", first_release);
      drain();

      // A fresh slot held on engine 0 and ten random slots on engines 1 to 3,
      // with at most four records open. The first of the ten is picked half
      // the time, like the slot of a busy connection, so that it is reopened
      // soon after each record ends.
      taken[0] = 1;
      taken[5] = 1;
      for (int k = -1; k < 10; k++) begin
        int slot;
        do
          slot = urange(1, 255);
        while (taken[slot]);
        taken[slot] = 1;
        if (k < 0) begin
          parts.delete();
          held = held_record(1, slot, parts);
        end else begin
          slots[k] = slot;
        end
      end
      clk_cycles(500);
      held_dispatched(parts, "the second held record");
      start    = cycle;
      opened   = 0;
      finished = 0;
      while (finished < 30) begin
        int k;
        if (cycle >= start + MIX_BOUND)
          give_up($sformatf("held_plaintext: %0d of 30 records on ten slots done after %0d cycles (bound %0d) while slot %0d is held on engine 0",
                            finished, cycle - start, MIX_BOUND, held.slot));
        k = chance(50) ? 0 : urange(0, 9);
        if (opened < 30 && opened - finished < 4 && (tails[k] == null || tails[k].emitted)) begin
          tails[k] = spread_record(1, slots[k]);
          opened++;
        end
        @(posedge clk);
        finished = opened;
        foreach (tails[i])
          if (tails[i] != null && !tails[i].emitted)
            finished--;
      end
      mix_cycles = cycle - start;
      held_untaken(parts, "the second held record");
      release_held(parts, "the second held record", second_release);
      drain();
      release_done_slots();

      $display("tb: held_plaintext: A1 to A8 in %0d cycles (bound %0d), R0 done %0d cycles after release; 30 records on ten slots in %0d cycles (bound %0d), held record done %0d cycles after release",
               reuse_cycles, REUSE_BOUND, first_release, mix_cycles, MIX_BOUND, second_release);
    endtask

    // ========================================================================
    // Test: long_reuse
    // ========================================================================

    task automatic test_long_reuse();
      Record     b;
      Record     q;
      Packet     long_part;
      Packet     b_last;
      Packet     q_first;
      Packet     q_last;
      Packet     p;
      bit [31:0] used [$];
      int        count;
      int        in_window;
      int        longest;
      int        longest_record;
      bit        opened;
      longint    queued_at;
      longint    start;

      commit_session(1, random_session(1));
      latency_probe(1);

      // B with a 16,000-byte first segment on engine 0, Q split behind it
      b = make_record(1, 16385, 200);
      open_record(b);
      long_part = make_segment(b, 0, 0, 16000);
      b_last    = make_segment(b, 1, 16000, 385);
      q = make_record(1, 64, 201);
      open_record(q);
      q_first = make_segment(q, 0, 0, 32);
      q_last  = make_segment(q, 2, 32, 32);
      long_part.early = 1;
      b_last.early    = 1;
      q_first.early   = 1;
      q_last.early    = 1;
      submit(long_part);
      submit(b_last);
      submit(q_first);
      submit(q_last);
      wait_rd(q);

      // slot 5 reused on engines 1 to 3 while B's long segment is under way
      start          = cycle;
      count          = 0;
      in_window      = 0;
      longest        = 0;
      longest_record = 0;
      while (count < 12 || !long_part.emitted) begin
        if (count == 60)
          give_up("long_reuse: B's long segment still under way after 60 records on slot 5");
        count++;
        queued_at = cycle;
        p = reuse_slot(1, 5, 1 + (count - 1) % 3, used);
        wait_opened(p.rec, queued_at + RD_WAIT_BOUND, opened);
        if (!opened)
          give_up($sformatf("long_reuse: record %0d of slot 5 (engine %0d) not accepted %0d cycles after its rd was presented (bound %0d), %s, B's long segment %s",
                            count, p.engine, cycle - queued_at, RD_WAIT_BOUND,
                            p.rec.rd_accepted ? "rd_ready has not risen since its transfer" : "rd has not taken it",
                            long_part.emitted ? "has left" : "is still under way"));
        if (cycle - queued_at > longest) begin
          longest        = int'(cycle - queued_at);
          longest_record = count;
        end
        if (!long_part.emitted)
          in_window++;
        wait_left(p, p.rec.rd_cycle + REUSE_DONE_BOUND);
        if (!p.emitted)
          give_up($sformatf("long_reuse: record %0d of slot 5 (engine %0d) not done %0d cycles after its rd (bound %0d), %s",
                            count, p.engine, cycle - p.rec.rd_cycle, REUSE_DONE_BOUND, progress(p)));
      end
      if (in_window < 5)
        fail($sformatf("long_reuse: only %0d records of slot 5 were opened while B's long segment was under way",
                       in_window));

      wait_left(b_last, cycle + REUSE_DONE_BOUND);
      wait_left(q_last, cycle + REUSE_DONE_BOUND);
      if (!b_last.emitted || !q_last.emitted)
        give_up($sformatf("long_reuse: %s not done %0d cycles after B's long segment left",
                          b_last.emitted ? "Q" : "B", REUSE_DONE_BOUND));
      drain();
      release_done_slots();

      $display("tb: long_reuse: %0d records on slot 5 in %0d cycles, %0d during B's long segment, longest rd wait %0d cycles (record %0d, bound %0d), B done at %0d cycles, Q at %0d",
               count, cycle - start, in_window, longest, longest_record, RD_WAIT_BOUND,
               b_last.emit_cycle - start, q_last.emit_cycle - start);
    endtask

    // ========================================================================
    // Test: resets
    // ========================================================================

    // One reset of the given kind `delay_ns` after a COMMIT write starts.
    task automatic reset_point(int kind, int session, real delay_ns);
      Session    old_keys;
      Session    new_keys;
      Session    either [$];
      Session    found;
      bit        slverr;
      bit        aborted;
      bit [31:0] unused;
      bit [31:0] status;
      bit [31:0] id;

      old_keys = sessions[session];
      new_keys = nearby_session(staged_session, session == 1);
      stage_session(new_keys);

      @(posedge pclk);
      fork
        apb_transfer(1, ADDR_COMMIT, commit_word(session, new_keys.aes256, 1), unused, slverr, aborted, 1);
        begin
          #(delay_ns);
          pulse_reset(kind);
        end
        if (kind == 1) begin
          // a write that needs the core while it is in reset is refused
          #(delay_ns + 5.0 * PCLK_NS);
          read_status(status);
          if (!status[ST_CORE_RESET])
            fail("core_in_reset is 0 in the middle of rst_n");
          apb_write(ADDR_COMMIT, commit_word(9, 1, 1), slverr);
          if (!slverr)
            fail("COMMIT while the core is in reset was accepted");
        end
      join

      // an APB access in the first pclk cycle after the reset ends
      @(posedge pclk);
      apb_transfer(0, ADDR_ID, 0, id, slverr, aborted, 1);
      if (id != 32'h544C5354 || slverr)
        fail($sformatf("first access after the reset read ID 0x%08x", id));
      wait_status(1 << ST_COMMIT_BUSY, 0, 400, "commit_busy after reset");

      if (kind == 0) begin
        // the core ran on, so the session holds the old or the new keys
        read_expect(ADDR_KEY0, 0, "KEY0 after presetn");
        either.push_back(old_keys);
        either.push_back(new_keys);
        probe_session(session, either, urange(0, 3), found);
        expect_keys(0, sessions[0], urange(0, 3));
      end else begin
        // nothing may run again after rst_n: the session stays invalid
        forget_sessions();
        wait_core_out_of_reset();
        read_expect(ADDR_KEY0, (kind == 1) ? new_keys.key[255:224] : 0, "KEY0 after the reset");
        pclk_cycles(10);
        expect_invalid(session, urange(0, 3));
        if (kind == 2)
          stage_session(new_keys);
        apb_write(ADDR_COMMIT, commit_word(session, new_keys.aes256, 1), slverr);
        if (slverr)
          fail("COMMIT after the reset got PSLVERR");
        wait_status(1 << ST_COMMIT_BUSY, 0, 400, "commit after reset");
        expect_keys(session, new_keys, urange(0, 3));
      end
    endtask

    // A COMMIT in each of the first pclk cycles after presetn alone, while a
    // BIST started before it runs on. STATUS reads core_in_reset until the
    // first status word and bist_busy after it, so each COMMIT is refused.
    // Two tests cover the seven offsets, one presetn pulse for each.
    task automatic commit_after_presetn_in_bist();
      bit        slverr;
      bit        aborted;
      bit [31:0] unused;
      bit [31:0] status;
      drain();
      pulse_reset(1);
      forget_sessions();
      clk_cycles(2 * RESET_GRACE);
      wait_core_out_of_reset();
      for (int first = 0; first < 7; first += 4) begin
        wait_status((1 << ST_IDLE) | (1 << ST_OPEN) | (1 << ST_BIST_BUSY) | (1 << ST_COMMIT_BUSY),
                    1 << ST_IDLE, 100, "idle before BIST");
        start_bist_expect(0, "before presetn");
        clk_cycles(urange(100, 600));
        for (int offset = first; offset < first + 4 && offset < 7; offset++) begin
          pulse_reset(0);
          @(posedge pclk);
          repeat (offset)
            @(posedge pclk);
          apb_transfer(1, ADDR_COMMIT, commit_word(20, 1, 1), unused, slverr, aborted, 1);
          read_status(status);
          if (!slverr)
            fail($sformatf("COMMIT %0d pclk cycles after presetn was accepted while BIST ran, STATUS 0x%02x",
                           offset, status));
        end

        // the test must still be running, or the last offsets were missed
        wait_status(1 << ST_CORE_RESET, 0, 100, "first status word after presetn");
        read_status(status);
        if (!status[ST_BIST_BUSY])
          fail($sformatf("bist_busy 0 after the last presetn while BIST should run, STATUS 0x%02x", status));
        wait_status((1 << ST_BIST_BUSY) | (1 << ST_COMMIT_BUSY), 0, 2000, "BIST end after presetn");
        read_status(status);
        if (!status[ST_BIST_DONE])
          fail($sformatf("BIST did not run to its end after presetn, STATUS 0x%02x", status));
      end
      note_case("COMMIT_REFUSED_AFTER_PRESETN");
    endtask

    task automatic test_reset(int kind);
      int      used [$];
      longint  stop_cycle;
      real     commit_ns;
      real     step_ns;
      int      points;
      int      stride;
      realtime begin_time;
      bit      slverr;

      commit_session(0, random_session(1));
      commit_session(1, random_session(1));
      commit_session(2, random_session(0));
      latency_probe(1);

      // a reset in mid-traffic
      used  = '{1, 2};
      stop_cycle = cycle + 4000;
      fork
        background_traffic(stop_cycle, used, 3000);
        begin
          clk_cycles(urange(600, 2500));

          // ct held so that every engine has a beat waiting when the reset comes
          ct_stall = 1;
          for (int i = 0; i < 300 && !(ct_tvalid[0] && ct_tvalid[1] && ct_tvalid[2] && ct_tvalid[3]); i++)
            @(posedge clk);
          pulse_reset(kind);
          ct_stall = 0;
          if (kind == 0) begin
            bit [31:0] id;
            bit        aborted;
            @(posedge pclk);
            apb_transfer(0, ADDR_ID, 0, id, slverr, aborted, 1);
            if (id != 32'h544C5354)
              fail($sformatf("first access after presetn read 0x%08x", id));
          end else begin
            forget_sessions();
          end
          for (int i = 0; i < 15; i++)
            read_expect(staging_address(i), staged[i], "staging register after the reset");
        end
      join
      drain();
      release_done_slots();

      // Descriptors queued during a core reset are presented from its first
      // cycle on and must wait for the readies. The session is invalid by then.
      if (kind != 0) begin
        Record rec;
        fork
          pulse_reset(kind);
        join_none
        clk_cycles(RESET_GRACE + 2);
        rec = make_record(1, 100);
        open_record(rec);
        void'(send(rec, 0, 0, 60));
        void'(send(rec, 1, 60, 40));
        #(8.0 * PCLK_NS);
        drain();
        release_done_slots();
        wait_core_out_of_reset();
        commit_session(0, random_session(1));
        commit_session(1, random_session(1));
        commit_session(2, random_session(0));
      end
      for (int i = 0; i < 6; i++) begin
        Record rec;
        rec = make_record(urange(1, 2), urange(16, 2000));
        open_record(rec);
        send_record(rec, 700, i % 4, 0, 1);
      end
      drain();
      release_done_slots();

      // length of one commit crossing, from the write to commit_busy clear
      stage_session(sessions[1]);
      begin_time = $realtime;
      apb_write(ADDR_COMMIT, commit_word(1, sessions[1].aes256, 1), slverr);
      wait_status(1 << ST_COMMIT_BUSY, 0, 400, "commit");
      commit_ns = $realtime - begin_time;
      $display("tb: one commit crossing takes %0.1f ns with polling", commit_ns);

      // Sweep the reset over the crossing. Each point lands on a random clk
      // cycle of its own window of `stride` cycles.
      stride = (kind == 0) ? 6 : 7;
      void'($value$plusargs("stride=%d", stride));
      step_ns = stride * period_ns;
      points  = int'((commit_ns + 2.0 * PCLK_NS) / step_ns) + 1;
      $display("tb: %0d reset points, %0.3f ns apart", points, step_ns);
      for (int i = 0; i < points; i++)
        reset_point(kind, 1 + i % 2, i * step_ns + (urange(0, 99) / 100.0) * step_ns);

      // a core reset with the reset synchronizers bypassed, as in test
      if (kind == 1) begin
        test_mode = 1;
        pulse_reset(1);
        forget_sessions();
        clk_cycles(2 * RESET_GRACE);
        wait_core_out_of_reset();
        commit_session(1, random_session(1));
        for (int i = 0; i < 4; i++) begin
          Record rec;
          rec = make_record(1, urange(16, 1500));
          open_record(rec);
          send_record(rec, 500, i, 0, 1);
        end
        drain();
        release_done_slots();
        test_mode = 0;
      end

      if (kind == 0)
        commit_after_presetn_in_bist();
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    task automatic run_test(string name);
      case (name)
        "workload":       test_workload();
        "mixed_keys":     test_mixed_keys();
        "long_records":   test_long_records();
        "park":           test_park();
        "bist":           test_bist();
        "bist_faults":    test_bist_faults();
        "rekey":          test_rekey();
        "errors":         test_errors();
        "backpressure":   test_backpressure();
        "held_plaintext": test_held_plaintext();
        "long_reuse":     test_long_reuse();
        "open_wait": begin
          test_held_plaintext();
          drain();
          test_long_reuse();
        end
        "reset_apb":      test_reset(0);
        "reset_core":     test_reset(1);
        "reset_both":     test_reset(2);
        default:          fail($sformatf("unknown test %s", name));
      endcase
    endtask

    task automatic finish_run();
      $display("tb: %0d packets, %0d beats, %0d tags checked, %0d error packets, %0d parked, %0d failed records",
               packets_checked, beats_checked, tags_checked, error_packets, parked_packets, failed_records);
      $display("tb: latency direct beats max %0d, parked beats max %0d, probe beats %0d",
               direct_latency_max, parked_latency_max, probe_beats);
      foreach (exercised[name])
        $display("tb: counterexample %s exercised %0d times", name, exercised[name]);
      if (probe_beats == 0)
        fail("no beat was measured for latency");
      else
        $display("FIGURE latency_cycles %0d", probe_latency_max);
      if (probe_latency_max > 8)
        fail($sformatf("latency %0d cycles is above 8", probe_latency_max));
      if (errors == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL (%0d errors)", errors);
        $fatal(1, "bench failed");
      end
    endtask

  endclass

  Bench bench;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk) begin
    for (int e = 0; e < 4; e++)
      ct_tready[e] <= ct_stall ? 1'b0
                    : (ready_hold || ct_ready_percent[e] >= 100) ? 1'b1 : bench.chance(ct_ready_percent[e]);
  end

  always @(posedge clk)
    if (window_open)
      window_cycles <= window_cycles + 1;

  always @(posedge clk) begin
    for (int e = 0; e < 4; e++)
      if (ct_tvalid[e] === 1'b1 && ct_tready[e] && rst_n) begin
        last_progress = cycle;
        bench.check_beat(e, ct_tdata[e], ct_tkeep[e], ct_tlast[e], ct_tuser[e]);
      end
  end

  // ========================================================================
  // Protocol assertions
  // ========================================================================

  logic [127:0] last_ct_data  [4];
  logic [15:0]  last_ct_keep  [4];
  logic         last_ct_last  [4];
  logic [24:0]  last_ct_user  [4];
  bit           last_ct_stall [4];

  always @(posedge clk) begin
    if (!rst_n) begin
      rst_low_cycles  <= rst_low_cycles + 1;
      rst_high_cycles <= 0;
    end else begin
      rst_low_cycles  <= 0;
      rst_high_cycles <= rst_high_cycles + 1;
    end

    // valid and payload held until ready
    for (int e = 0; e < 4; e++) begin
      if (last_ct_stall[e] && rst_n && rst_high_cycles > 0) begin
        ct_hold: assert (ct_tvalid[e] === 1'b1 && ct_tdata[e] === last_ct_data[e]
                         && ct_tkeep[e] === last_ct_keep[e] && ct_tlast[e] === last_ct_last[e]
                         && ct_tuser[e] === last_ct_user[e])
          else bench.fail($sformatf("ct%0d dropped or changed a beat before ct_tready", e));
      end
      last_ct_stall[e] <= rst_n && ct_tvalid[e] === 1'b1 && !ct_tready[e];
      last_ct_data[e]  <= ct_tdata[e];
      last_ct_keep[e]  <= ct_tkeep[e];
      last_ct_last[e]  <= ct_tlast[e];
      last_ct_user[e]  <= ct_tuser[e];
    end

    // no ready and no ct beat in reset
    if (!rst_n && rst_low_cycles >= RESET_GRACE) begin
      no_ready_in_reset: assert (rd_ready !== 1'b1 && sd_ready[0] !== 1'b1 && sd_ready[1] !== 1'b1
                                 && sd_ready[2] !== 1'b1 && sd_ready[3] !== 1'b1
                                 && pt_tready[0] !== 1'b1 && pt_tready[1] !== 1'b1
                                 && pt_tready[2] !== 1'b1 && pt_tready[3] !== 1'b1)
        else bench.fail("a ready is 1 while rst_n is low");
      no_ct_in_reset: assert (ct_tvalid[0] !== 1'b1 && ct_tvalid[1] !== 1'b1
                              && ct_tvalid[2] !== 1'b1 && ct_tvalid[3] !== 1'b1)
        else bench.fail("ct_tvalid is 1 while rst_n is low");
    end

    // first ready seen after a BIST start, judged once the end is known
    if (bist_window && bist_first_ready == 0
        && (rd_ready === 1'b1 || sd_ready[0] === 1'b1 || sd_ready[1] === 1'b1 || sd_ready[2] === 1'b1
            || sd_ready[3] === 1'b1 || pt_tready[0] === 1'b1 || pt_tready[1] === 1'b1
            || pt_tready[2] === 1'b1 || pt_tready[3] === 1'b1))
      bist_first_ready = $realtime;

    // outputs known once out of reset
    if (rst_n && rst_high_cycles > 2 * RESET_GRACE) begin
      known_outputs: assert (!$isunknown({rd_ready, sd_ready[0], sd_ready[1], sd_ready[2], sd_ready[3],
                                          pt_tready[0], pt_tready[1], pt_tready[2], pt_tready[3],
                                          ct_tvalid[0], ct_tvalid[1], ct_tvalid[2], ct_tvalid[3]}))
        else bench.fail("a ready or ct_tvalid is unknown after reset");
    end
  end

  // flush the expected streams once the core reset has taken hold
  always @(posedge clk) begin
    if (!rst_n && rst_low_cycles == RESET_GRACE && !core_flushed) begin
      bench.flush_streams();
      core_flushed = 1;
    end
    if (rst_n)
      core_flushed = 0;
  end

  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_pslverr === 1'b1) begin
      slverr_with_ready: assert (apb_pready === 1'b1)
        else bench.fail("PSLVERR without PREADY");
    end
  end

  // ========================================================================
  // Watchdogs
  // ========================================================================

  longint time_limit_ns;

  initial begin
    time_limit_ns = 400000;
    void'($value$plusargs("limit_ns=%d", time_limit_ns));
    #(time_limit_ns * 1.0);
    bench.fail($sformatf("watchdog: run still going after %0d ns", time_limit_ns));
    bench.finish_run();
  end

  always @(posedge clk) begin
    if (!watchdog_off && bench.outstanding() > 0 && cycle - last_progress > STALL_LIMIT) begin
      bench.report_outstanding($sformatf("watchdog: no transfer for %0d cycles", STALL_LIMIT));
      bench.finish_run();
    end
  end

  initial begin
    clk         = 0;
    pclk        = 0;
    rst_n       = 0;
    presetn     = 0;
    test_mode   = 0;
    scan_en     = 0;
    scan_in     = 0;
    rd_valid    = 0;
    rd_data     = 0;
    apb_paddr   = 0;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_pwdata  = 0;
    for (int e = 0; e < 4; e++) begin
      pt_tdata[e]         = 0;
      pt_tkeep[e]         = 0;
      pt_tlast[e]         = 0;
      pt_tvalid[e]        = 0;
      ct_tready[e]        = 1;
      sd_valid[e]         = 0;
      sd_data[e]          = 0;
      current[e]          = null;
      ct_ready_percent[e] = 100;
      last_ct_stall[e]    = 0;
    end
    cycle               = 0;
    errors              = 0;
    error_prints        = 0;
    epoch               = 0;
    next_slot           = 0;
    record_count        = 0;
    packet_count        = 0;
    core_flushed        = 0;
    rst_low_cycles      = 0;
    rst_high_cycles     = 0;
    ready_hold          = 0;
    ct_stall            = 0;
    bist_window         = 0;
    watchdog_off        = 0;
    last_progress       = 0;
    window_open         = 0;
    window_bytes        = 0;
    window_cycles       = 0;
    beats_checked       = 0;
    tags_checked        = 0;
    packets_checked     = 0;
    error_packets       = 0;
    failed_records      = 0;
    parked_packets      = 0;
    probe_latency_max   = 0;
    probe_beats         = 0;
    direct_latency_max  = 0;
    parked_latency_max  = 0;
    for (int i = 0; i < 256; i++) begin
      sessions[i]    = null;
      slot_record[i] = null;
      slot_busy[i]   = 0;
    end

    bench = new;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    bist_expected = 0;
    void'($value$plusargs("bist_result=%h", bist_expected));
    period_ns = 0.678;
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state     = 64'h9e3779b97f4a7c15 ^ 64'(seed) * 64'hbf58476d1ce4e5b9;
    pclk_phase_ns = 0.5 + (bench.urange(0, 999) / 1000.0) * PCLK_NS;
    $display("tb: test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

    bench.model_self_test();

    fork
      bench.run_clk();
      bench.run_pclk();
      bench.rd_driver();
    join_none
    for (int e = 0; e < 4; e++) begin
      automatic int engine = e;
      fork
        bench.sd_driver(engine);
        bench.pt_driver(engine);
      join_none
    end

    // both resets from the random start state
    #(10.0 * PCLK_NS);
    @(posedge pclk);
    presetn = 1;
    rst_n   = 1;
    bench.clk_cycles(4 * RESET_GRACE);
    bench.wait_core_out_of_reset();
    bench.read_expect(ADDR_ID, 32'h544C5354, "ID");

    bench.run_test(test_name);
    if ($value$plusargs("then=%s", then_test)) begin
      bench.drain();
      $display("tb: then test %s", then_test);
      bench.run_test(then_test);
    end

    bench.drain();
    bench.finish_run();
  end

endmodule
