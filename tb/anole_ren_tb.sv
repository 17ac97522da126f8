// ============================================================================
// anole_ren_tb.sv
// Self-checking top-level testbench of Anole-REN
// ============================================================================

module anole_ren_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import anole_ren_pkg::*;
  import anole_ren_model::*;
  import anole_ren_stim::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  real          period_ns;
  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic [7:0]   dec_valid;
  logic [575:0] dec_uop;
  logic         dec_ready;
  logic [3:0]   disp0_valid;
  logic [383:0] disp0_uop;
  logic         disp0_ready;
  logic [3:0]   disp1_valid;
  logic [383:0] disp1_uop;
  logic         disp1_ready;
  logic [1:0]   copy0_valid;
  logic [39:0]  copy0_op;
  logic         copy0_ready;
  logic [1:0]   copy1_valid;
  logic [39:0]  copy1_op;
  logic         copy1_ready;
  logic [7:0]   cmt_valid;
  logic [71:0]  cmt_preg;
  logic [7:0]   cmt_ckfree;
  logic         sq_valid;
  logic [5:0]   sq_ckpt;
  logic [3:0]   sq_keep;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  anole_ren dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .dec_valid   (dec_valid),
    .dec_uop     (dec_uop),
    .dec_ready   (dec_ready),
    .disp0_valid (disp0_valid),
    .disp0_uop   (disp0_uop),
    .disp0_ready (disp0_ready),
    .disp1_valid (disp1_valid),
    .disp1_uop   (disp1_uop),
    .disp1_ready (disp1_ready),
    .copy0_valid (copy0_valid),
    .copy0_op    (copy0_op),
    .copy0_ready (copy0_ready),
    .copy1_valid (copy1_valid),
    .copy1_op    (copy1_op),
    .copy1_ready (copy1_ready),
    .cmt_valid   (cmt_valid),
    .cmt_preg    (cmt_preg),
    .cmt_ckfree  (cmt_ckfree),
    .sq_valid    (sq_valid),
    .sq_ckpt     (sq_ckpt),
    .sq_keep     (sq_keep),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    period_ns = 1.0714;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB clock with a phase unrelated to clk
  initial begin
    pclk = 0;
    #3.71;
    forever #5.0 pclk = ~pclk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam int SQ_NONE     = 0;
  localparam int SQ_RANDOM   = 1;
  localparam int SQ_YOUNGEST = 2;
  localparam int SQ_EXPLICIT = 3;
  localparam int SQ_AT_FREE  = 4;
  localparam int SQ_SEQ      = 5;

  string         test;
  int            seed;
  bit            trace;
  int            cyc;
  ren_model      model;
  ren_clusters   clusters;
  ren_stimulus   stim;
  ren_random     rng;
  int            bench_errors;

  // decode side
  ren_stim_group dec_fifo [$];
  ren_stim_group shown;
  int            next_seq;
  bit            traffic_on;

  // cluster side
  int            disp_ready_pct [2];
  int            copy_ready_pct [2];
  logic [3:0]    prev_disp_valid [2];
  logic [383:0]  prev_disp_uop [2];
  bit            prev_disp_moved [2];
  logic [1:0]    prev_copy_valid [2];
  logic [39:0]   prev_copy_op [2];
  bit            prev_copy_moved [2];

  // reorder buffer side
  bit            commit_on;
  int            commit_pct;
  int            commit_max;
  int            commit_until;
  bit            ckfree_on;
  int            squash_pct;
  int            squash_gap;
  int            sq_kind;
  bit   [5:0]    sq_req_entry;
  int            sq_req_keep;
  int            sq_req_seq;
  bit            sq_req_release;
  bit            sq_req_free;
  bit            sq_last_taken;
  int            sq_last_cycle;
  int            sq_cycles [$];
  bit            junk_on;

  // reset tracking
  bit            in_reset;
  int            reset_start;
  int            reset_end;
  bit            ready_seen;

  // figures
  int            lat_from;
  int            lat_to;
  int            lat_max;
  int            xfer_from;
  int            xfer_to;
  int            xfer_count;
  int            sq_lat_cycle;
  bit            sq_lat_armed;
  bit            sq_lat_measure;
  int            sq_lat_max;
  int            sq_lat_count;
  int            dec_ready_low_from;
  int            dec_ready_low_until;
  int            last_progress;

  // wait for free registers
  localparam int FREE_WAIT_BOUND = 24 + 6;

  bit            free_watch;
  ren_uop        wait_uop;
  int            wait_cycles;
  int            wait_max;
  int            burst_max;
  bit   [7:0]    burst_ports;

  // counter bookkeeping
  bit            count_link;
  int            stall_any;
  int            stall_sum;
  bit   [2:0]    ctrl_shadow;
  bit            log_decode;
  bit            presetn_seen_low;

  typedef struct {
    int cycle;
    int size;
  } dec_log_t;

  dec_log_t      dec_log [$];

  // stall of one dispatch link for an exact number of cycles
  int            hold_link_cycles [2];

  // releases of unused numbers
  ren_random     junk_rng;
  int            unused_pct;
  int            unused_sent;

  // output trace of a replayed stretch
  bit            trace_record;
  bit            trace_compare;
  int            trace_index;
  bit   [63:0]   trace_words [$];
  int            trace_mismatches;

  // group gaps at high occupancy
  int            free_target;
  bit            gap_watch;
  int            gap_last_gid;
  int            gap_last_cycle;
  int            gap_groups;
  int            gap_sum;
  int            gap_max;
  longint        occupancy_sum;
  int            occupancy_samples;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string text);
    bench_errors++;
    $display("BENCH ERROR cycle %0d: %s", cyc, text);
  endfunction

  function automatic int total_errors();
    return bench_errors + model.errors;
  endfunction

  task automatic finish_run();
    if (total_errors() == 0) begin
      $display("FIGURE cycles %0d", cyc);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Link utilities
  // ==========================================================================

  function automatic bit contiguous(logic [3:0] valid);
    return valid == 4'b0000 || valid == 4'b0001 || valid == 4'b0011 || valid == 4'b0111 || valid == 4'b1111;
  endfunction

  function automatic bit sq_at(int when);
    foreach (sq_cycles[s])
      if (sq_cycles[s] == when)
        return 1;
    return 0;
  endfunction

  // Younger than a squash of this cycle or the one before
  function automatic bit copy_may_drop_now(logic [19:0] copy);
    foreach (model.squashes[s])
      if (cyc <= model.squashes[s].cycle + 1 && model.copy_younger(model.squashes[s], copy))
        return 1;
    return 0;
  endfunction

  function automatic bit copy_may_drop(logic [19:0] copy);
    foreach (model.squashes[s])
      if ((model.squashes[s].cycle == cyc - 1 || model.squashes[s].cycle == cyc - 2) && model.copy_younger(model.squashes[s], copy))
        return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Observation of one cycle
  // ==========================================================================

  task automatic observe_decode();
    if (cyc >= dec_ready_low_from && cyc <= dec_ready_low_until && dec_ready !== 1'b0)
      fail("dec_ready is not 0 during a restore");
    if (dec_ready === 1'b1 && dec_valid != 0) begin
      if (shown == null) begin
        fail("decode transfer with no group");
        return;
      end
      if (sq_valid === 1'b1) begin
        model.note_writes(shown.writes());
      end else begin
        void'(model.new_group(shown.lanes, shown.seqs, cyc));
        if (trace)
          foreach (shown.lanes[l])
            $display("trace %0d: decode seq %0d clu %0d class %0d dst %0d/%0d src %0d/%0d %0d/%0d %0d/%0d br %0d", cyc, shown.seqs[l],
                     shown.lanes[l][D_CLUSTER], shown.lanes[l][D_CLASS +: 4], shown.lanes[l][D_DST_V], shown.lanes[l][D_DST +: 5],
                     shown.lanes[l][D_SRC0_V], shown.lanes[l][D_SRC0 +: 5], shown.lanes[l][D_SRC1_V], shown.lanes[l][D_SRC1 +: 5],
                     shown.lanes[l][D_SRC2_V], shown.lanes[l][D_SRC2 +: 5], shown.lanes[l][D_BRANCH]);
        if (log_decode)
          dec_log.push_back('{cycle: cyc, size: shown.lanes.size()});
        if (sq_lat_armed) begin
          sq_lat_count++;
          if (cyc - sq_lat_cycle > sq_lat_max)
            sq_lat_max = cyc - sq_lat_cycle;
          if (cyc - sq_lat_cycle > 7)
            fail($sformatf("squash latency %0d cycles", cyc - sq_lat_cycle));
        end
        sq_lat_armed = 0;
      end
      shown = null;
    end else if (dec_valid == 0) begin
      sq_lat_armed = 0;
    end
  endtask

  task automatic observe_dispatch(int link, logic [3:0] valid, logic [383:0] data, logic ready);
    ren_uop      uop;
    ren_uop      lanes [4];
    int          kept;
    logic [95:0] lane_data;

    if (^valid === 1'bx) begin
      fail($sformatf("disp%0d_valid is unknown", link));
      return;
    end
    if (!contiguous(valid))
      fail($sformatf("disp%0d_valid %b is not contiguous", link, valid));

    // stable until transfer, but for the squash window
    if (prev_disp_valid[link] != 0 && !prev_disp_moved[link]) begin
      if (sq_at(cyc - 1) || sq_at(cyc - 2)) begin
        kept = 0;
        for (int l = 0; l < 4; l++) begin
          if (prev_disp_valid[link][l]) begin
            uop = model.lookup(prev_disp_uop[link][96 * l +: 96]);
            if (uop != null && !uop.squashed) begin
              if (!valid[kept] || data[96 * kept +: 96] !== prev_disp_uop[link][96 * l +: 96])
                fail($sformatf("disp%0d dropped older seq %0d without a transfer", link, uop.seq));
              kept++;
            end
          end
        end
      end else if (valid !== prev_disp_valid[link]) begin
        fail($sformatf("disp%0d_valid changed from %b to %b without a transfer", link, prev_disp_valid[link], valid));
      end else begin
        for (int l = 0; l < 4; l++)
          if (valid[l] && data[96 * l +: 96] !== prev_disp_uop[link][96 * l +: 96])
            fail($sformatf("disp%0d lane %0d changed without a transfer", link, l));
      end
    end

    // presentation
    for (int l = 0; l < 4; l++) begin
      lanes[l] = null;
      if (valid[l]) begin
        lane_data = data[96 * l +: 96];
        check_numbers(link, l, lane_data);
        uop = model.lookup(lane_data);
        if (uop == null) begin
          fail($sformatf("disp%0d lane %0d carries an unknown micro-op (payload %h)", link, l, lane_data[R_OP +: OP_W]));
        end else begin
          if (uop.present_cycle < 0 && cyc >= lat_from && cyc <= lat_to) begin
            if (cyc - uop.decode_cycle > lat_max)
              lat_max = cyc - uop.decode_cycle;
          end
          if (uop.present_cycle < 0 && gap_watch)
            note_group_start(uop);
          model.uop_presented(link, uop);
          lanes[l] = uop;
        end
      end
    end

    if (trace && valid != 0)
      $display("trace %0d: disp%0d presents seq %0d %0d %0d %0d%s", cyc, link,
               lanes[0] != null ? lanes[0].seq : -1, lanes[1] != null ? lanes[1].seq : -1,
               lanes[2] != null ? lanes[2].seq : -1, lanes[3] != null ? lanes[3].seq : -1, ready === 1'b1 ? ", taken" : "");

    // transfer
    if (ready === 1'b1) begin
      for (int l = 0; l < 4; l++) begin
        if (lanes[l] != null) begin
          if (model.uop_transfer(link, lanes[l], data[96 * l +: 96])) begin
            clusters.dispatched(link, lanes[l], data[96 * l +: 96]);
            last_progress = cyc;
            if (cyc >= xfer_from && cyc < xfer_to)
              xfer_count++;
          end
        end
      end
    end

    if (count_link && valid != 0 && ready !== 1'b1)
      stall_sum++;
    if (hold_link_cycles[link] > 0 && valid != 0 && ready !== 1'b1)
      hold_link_cycles[link]--;
    prev_disp_valid[link] = valid;
    prev_disp_uop[link]   = data;
    prev_disp_moved[link] = ready === 1'b1;
  endtask

  task automatic observe_copy(int link, logic [1:0] valid, logic [39:0] data, logic ready);
    int          kept;
    logic [19:0] copy;

    if (^valid === 1'bx) begin
      fail($sformatf("copy%0d_valid is unknown", link));
      return;
    end
    if (valid == 2'b10)
      fail($sformatf("copy%0d_valid %b is not contiguous", link, valid));
    if (valid == 2'b11 && data[8:0] === data[28:20])
      fail($sformatf("copy%0d sends p%0d twice in one cycle", link, data[8:0]));

    if (prev_copy_valid[link] != 0 && !prev_copy_moved[link]) begin
      if (sq_at(cyc - 1) || sq_at(cyc - 2)) begin
        kept = 0;
        for (int l = 0; l < 2; l++) begin
          copy = prev_copy_op[link][20 * l +: 20];
          if (prev_copy_valid[link][l] && !copy_may_drop(copy)) begin
            if (!valid[kept] || data[20 * kept +: 19] !== copy[18:0] || data[20 * kept + COPY_PROD] > copy[COPY_PROD])
              fail($sformatf("copy%0d dropped an older copy of p%0d without a transfer", link, copy[8:0]));
            kept++;
          end
        end
      end else begin
        // prod may only fall while a copy waits, when its producer leaves
        for (int l = 0; l < 2; l++) begin
          copy = prev_copy_op[link][20 * l +: 20];
          if (valid[l] !== prev_copy_valid[link][l]
              || (valid[l] && (data[20 * l +: 19] !== copy[18:0] || data[20 * l + COPY_PROD] > copy[COPY_PROD])))
            fail($sformatf("copy%0d lane %0d changed from %h to %h without a transfer", link, l, copy, data[20 * l +: 20]));
        end
      end
    end

    for (int l = 0; l < 2; l++) begin
      if (valid[l]) begin
        copy = data[20 * l +: 20];
        if (unused_number(copy[C_PREG +: 9]))
          fail($sformatf("copy%0d lane %0d presents unused number p%0d", link, l, copy[C_PREG +: 9]));
        model.copy_presented(link, copy);
        if (!copy_may_drop_now(copy))
          clusters.check_prod(link, copy);
        if (ready === 1'b1) begin
          if (model.copy_transfer(link, copy))
            clusters.copy_arrived(link, copy);
          last_progress = cyc;
        end
      end
    end

    prev_copy_valid[link] = valid;
    prev_copy_op[link]    = data;
    prev_copy_moved[link] = ready === 1'b1;
  endtask

  // No field of a presented micro-op may name an unused number
  function automatic void check_numbers(int link, int lane, logic [95:0] renamed);
    bit [8:0] number [5];
    string    names [5];
    number = '{renamed[R_PSRC0 +: 9], renamed[R_PSRC1 +: 9], renamed[R_PSRC2 +: 9], renamed[R_PDST +: 9], renamed[R_OLD +: 9]};
    names  = '{"psrc0", "psrc1", "psrc2", "pdst", "old"};
    foreach (number[f])
      if (unused_number(number[f]))
        fail($sformatf("disp%0d lane %0d presents unused number p%0d in %s", link, lane, number[f], names[f]));
  endfunction

  task automatic check_quiet();
    // first edge of a core reset
    if (cyc == reset_start) begin
      if (dec_ready !== 1'b0 && dec_valid != 0)
        fail("a decode group transfers at the first clk edge of a core reset");
      if ((disp0_valid != 0 && disp0_ready === 1'b1) || (disp1_valid != 0 && disp1_ready === 1'b1))
        fail("a dispatch transfer completes at the first clk edge of a core reset");
      if ((copy0_valid != 0 && copy0_ready === 1'b1) || (copy1_valid != 0 && copy1_ready === 1'b1))
        fail("a copy transfer completes at the first clk edge of a core reset");
    end

    // In test mode dec_ready rises while the two quiet cycles still run
    if (dec_ready !== 1'b0 && (in_reset || scan_mode !== 1'b1))
      fail("dec_ready is not 0 during a core reset");
    if (scan_mode === 1'b1 && !in_reset && cyc == reset_end + 2 && dec_ready !== 1'b1)
      fail("dec_ready has not risen two cycles after a test-mode reset");
    if (disp0_valid !== 0 || disp1_valid !== 0 || copy0_valid !== 0 || copy1_valid !== 0)
      fail("a dispatch or copy valid is driven during a core reset");
  endtask

  // Registers in use at high occupancy
  function automatic void watch_occupancy();
    occupancy_sum += 2 * USED_PER_CLUSTER - model.free_registers(0) - model.free_registers(1);
    occupancy_samples++;
  endfunction

  // Cycles between the first presentations of consecutive groups, less one
  function automatic void note_group_start(ren_uop uop);
    int wait_cycles;
    if (uop.gid <= gap_last_gid)
      return;
    if (gap_last_gid >= 0) begin
      wait_cycles = cyc - gap_last_cycle - 1;
      if (wait_cycles < 0)
        wait_cycles = 0;
      gap_groups++;
      gap_sum += wait_cycles;
      if (wait_cycles > gap_max)
        gap_max = wait_cycles;
    end
    gap_last_gid   = uop.gid;
    gap_last_cycle = cyc;
  endfunction

  // Hash of the valid lanes of every output link, recorded or compared
  function automatic void trace_outputs();
    logic [863:0] outputs;
    bit   [63:0]  word;
    outputs = {3'b000, dec_ready, disp0_valid, disp1_valid, copy0_valid, copy1_valid, 848'(0)};
    for (int l = 0; l < 4; l++) begin
      if (disp0_valid[l] === 1'b1)
        outputs[96 * l +: 96] = disp0_uop[96 * l +: 96];
      if (disp1_valid[l] === 1'b1)
        outputs[384 + 96 * l +: 96] = disp1_uop[96 * l +: 96];
    end
    for (int l = 0; l < 2; l++) begin
      if (copy0_valid[l] === 1'b1)
        outputs[768 + 20 * l +: 20] = copy0_op[20 * l +: 20];
      if (copy1_valid[l] === 1'b1)
        outputs[808 + 20 * l +: 20] = copy1_op[20 * l +: 20];
    end
    word = 64'hcbf29ce484222325;
    for (int k = 0; k < 27; k++)
      word = (word ^ 64'(outputs[32 * k +: 32])) * 64'h100000001b3;
    if (trace_record) begin
      trace_words.push_back(word);
    end else if (trace_index < trace_words.size() && trace_words[trace_index] != word) begin
      trace_mismatches++;
      if (trace_mismatches <= 3)
        fail($sformatf("outputs differ from the run without unused releases, %0d cycles after the reset", trace_index));
    end
    trace_index++;
  endfunction

  function automatic void forget_links();
    for (int c = 0; c < 2; c++) begin
      prev_disp_valid[c] = 0;
      prev_disp_moved[c] = 1;
      prev_copy_valid[c] = 0;
      prev_copy_moved[c] = 1;
    end
  endfunction

  // The oldest micro-op not yet dispatched may wait for registers only while
  // its cluster lacks free ones. Moves are counted as if they allocate, so the
  // check errs towards silence. The bound adds the dispatch latency to the
  // wait of the Anole-REN Interface, Section 3.4.
  function automatic void watch_free_wait();
    ren_uop   oldest;
    ren_group group;
    int       need [2];
    if (model.pending.size() == 0) begin
      wait_uop    = null;
      wait_cycles = 0;
      return;
    end
    oldest = model.pending[0];
    if (oldest != wait_uop) begin
      wait_uop    = oldest;
      wait_cycles = 0;
    end
    if (!model.groups.exists(oldest.gid))
      return;
    group   = model.groups[oldest.gid];
    need[0] = 0;
    need[1] = 0;
    foreach (group.uops[l])
      if (!group.uops[l].transferred && group.uops[l].dst_v && !group.uops[l].is_zero_idiom())
        need[group.uops[l].cluster]++;
    if ((need[0] == 0 && need[1] == 0) || need[0] > model.free_registers(0) || need[1] > model.free_registers(1)) begin
      wait_cycles = 0;
      return;
    end
    wait_cycles++;
    if (wait_cycles > wait_max)
      wait_max = wait_cycles;
    if (wait_cycles == FREE_WAIT_BOUND + 1)
      fail($sformatf("seq %0d has waited %0d cycles with %0d and %0d free registers for %0d and %0d needed", oldest.seq,
                     wait_cycles, model.free_registers(0), model.free_registers(1), need[0], need[1]));
  endfunction

  // Largest number of releases of one register in a cycle, and the ports they used
  function automatic void note_bursts(bit [7:0] valid, bit [71:0] pregs);
    int same;
    for (int j = 0; j < 8; j++) begin
      same = 0;
      for (int k = 0; k < 8; k++)
        if (valid[j] && valid[k] && pregs[9 * j +: 9] == pregs[9 * k +: 9])
          same++;
      if (same > burst_max)
        burst_max = same;
      if (same > 1)
        burst_ports[j] = 1;
    end
  endfunction

  // ==========================================================================
  // Decisions for the next cycle
  // ==========================================================================

  function automatic int first_live_lane(ren_group group);
    foreach (group.uops[l])
      if (!group.uops[l].committed)
        return l;
    return 8;
  endfunction

  // Micro-ops that may commit in the next cycle. A test can hold commits at
  // a sequence number to choose exactly which registers are released.
  function automatic int commit_limit();
    int allowed;
    if (free_target >= 0 && model.free_registers(0) > free_target && model.free_registers(1) > free_target)
      return 0;
    if (commit_until < 0)
      return commit_max;
    allowed = 0;
    while (allowed < model.rob.size() && allowed < commit_max && model.rob[allowed].seq <= commit_until)
      allowed++;
    return allowed;
  endfunction

  // Squash point at a dispatched branch, keep chosen among uncommitted lanes
  function automatic bit branch_point(int kind, int seq_wanted, int keep_wanted, output bit [5:0] entry, output int keep);
    ren_uop   candidates [$];
    ren_uop   uop;
    ren_group group;
    int       first_live;
    foreach (model.rob[n])
      if (model.rob[n].branch)
        candidates.push_back(model.rob[n]);
    foreach (model.pending[n])
      if (model.pending[n].branch && model.pending[n].transferred)
        candidates.push_back(model.pending[n]);
    if (kind == SQ_SEQ)
      candidates = candidates.find(u) with (u.seq == seq_wanted);
    if (candidates.size() == 0)
      return 0;
    candidates.sort(u) with (u.seq);
    case (kind)
      SQ_YOUNGEST: uop = candidates[candidates.size() - 1];
      SQ_SEQ:      uop = candidates[0];
      default:     uop = candidates[rng.range(0, candidates.size() - 1)];
    endcase
    group = model.groups[uop.gid];
    if (group.epoch == 0 || group.epoch <= model.freed_count)
      return 0;
    first_live = first_live_lane(group);
    entry = model.entry_of(group.epoch);
    if (keep_wanted >= 0)
      keep = keep_wanted < first_live ? first_live : keep_wanted;
    else if (rng.chance(60))
      keep = uop.lane + 1;
    else
      keep = rng.range(first_live, 8);
    return 1;
  endfunction

  // Idle commit slots name unused numbers, which the block must ignore
  function automatic void add_unused_releases(ref bit [7:0] valid, ref bit [71:0] pregs);
    bit [8:0] number;
    for (int j = 0; j < 8; j++) begin
      if (!valid[j] && junk_rng.chance(unused_pct)) begin
        number = 9'(junk_rng.next());
        number[5:2] = 4'b1111;
        valid[j] = 1;
        pregs[9 * j +: 9] = number;
        unused_sent++;
      end
    end
  endfunction

  task automatic decide();
    bit [7:0]  valid;
    bit [71:0] pregs;
    int        frees;
    bit        squash_now;
    bit [5:0]  entry;
    int        keep;
    bit        taken;
    bit        hide_decode;
    bit        quiet;
    int        first_seq;
    bit        drawn [2];

    quiet = in_reset || cyc + 1 <= reset_end + 2;

    // readies
    drawn[0] = rng.chance(disp_ready_pct[0]);
    drawn[1] = rng.chance(disp_ready_pct[1]);
    disp0_ready <= drawn[0] && hold_link_cycles[0] == 0;
    disp1_ready <= drawn[1] && hold_link_cycles[1] == 0;
    copy0_ready <= rng.chance(copy_ready_pct[0]);
    copy1_ready <= rng.chance(copy_ready_pct[1]);

    // commits and frees
    valid = 0;
    pregs = 0;
    frees = 0;
    if (quiet) begin
      if (junk_on) begin
        valid         = 8'(rng.next());
        pregs[31:0]   = rng.next();
        pregs[63:32]  = rng.next();
        pregs[71:64]  = 8'(rng.next());
        frees         = rng.range(0, 2);
      end
    end else if (commit_on) begin
      if (rng.chance(commit_pct)) begin
        model.commit(commit_limit(), valid, pregs, cyc + 1);
        note_bursts(valid, pregs);
        if (ckfree_on)
          frees = model.free_checkpoints(8, cyc + 1);
      end
      if (unused_pct > 0)
        add_unused_releases(valid, pregs);
    end
    cmt_valid  <= valid;
    cmt_preg   <= pregs;
    cmt_ckfree <= 8'((1 << frees) - 1);

    // squash
    squash_now  = 0;
    hide_decode = 0;
    taken       = 0;
    entry       = 0;
    keep        = 0;
    if (quiet) begin
      if (junk_on) begin
        if (rng.chance(30)) begin
          squash_now = 1;
          entry      = 6'(rng.next());
          keep       = rng.range(0, 8);
        end
      end
    end else begin
      if (sq_kind == SQ_NONE) begin
        if (squash_pct > 0 && cyc + 1 - sq_last_cycle >= squash_gap) begin
          if (rng.chance(squash_pct))
            squash_now = branch_point(SQ_RANDOM, 0, -1, entry, keep);
        end
      end else if (sq_kind == SQ_EXPLICIT) begin
        squash_now = 1;
        entry      = sq_req_entry;
        keep       = sq_req_keep;
      end else if (sq_kind == SQ_AT_FREE) begin
        if (frees > 0) begin
          squash_now = 1;
          entry      = model.entry_of(model.freed_count);
          keep       = sq_req_keep;
        end
      end else if (sq_kind != SQ_NONE) begin
        squash_now = branch_point(sq_kind, sq_req_seq, sq_req_keep, entry, keep);
      end
      if (squash_now && ((sq_req_release && valid == 0) || (sq_req_free && frees == 0)))
        squash_now = 0;
      if (squash_now) begin
        first_seq       = -1;
        if (model.epoch_group.exists(model.epoch_of_entry(entry)))
          first_seq = model.epoch_group[model.epoch_of_entry(entry)].uops[0].seq;
        taken           = model.squash(entry, keep, cyc + 1);
        if (taken)
          clusters.discard(model.squashes[model.squashes.size() - 1]);
        hide_decode     = !taken;
        sq_kind         = SQ_NONE;
        sq_req_release  = 0;
        sq_req_free     = 0;
        sq_last_taken   = taken;
        sq_last_cycle   = cyc + 1;
        if (taken) begin
          dec_ready_low_from  = cyc + 2;
          dec_ready_low_until = cyc + 4;
          sq_lat_cycle        = cyc + 1;
          sq_lat_armed        = sq_lat_measure;
        end
        $display("cycle %0d: squash at entry %0d keep %0d (group from seq %0d) %s", cyc + 1, entry, keep, first_seq,
                 taken ? "taken" : "ignored");
      end
    end
    sq_valid <= squash_now;
    sq_ckpt  <= entry;
    sq_keep  <= 4'(keep);
    if (squash_now) begin
      sq_cycles.push_back(cyc + 1);
      while (sq_cycles.size() > 4)
        void'(sq_cycles.pop_front());
    end

    // decode
    if (shown == null) begin
      if (dec_fifo.size() != 0)
        shown = dec_fifo.pop_front();
      else if (traffic_on)
        shown = stim.group();
      if (shown != null) begin
        shown.seqs.delete();
        foreach (shown.lanes[l]) begin
          shown.lanes[l][D_OP + 6 +: 20] = 20'(next_seq);
          shown.seqs.push_back(next_seq);
          next_seq++;
        end
      end
    end
    if (shown != null && !hide_decode) begin
      dec_valid <= 8'((1 << shown.lanes.size()) - 1);
      for (int l = 0; l < 8; l++)
        dec_uop[72 * l +: 72] <= l < shown.lanes.size() ? shown.lanes[l] : 72'(0);
    end else begin
      dec_valid <= 0;
    end
  endtask

  // ==========================================================================
  // Engine, one step a clk cycle
  // ==========================================================================

  always @(posedge clk) begin : engine
    cyc++;
    model.cycle = cyc;

    // core reset
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset    = 1;
        reset_start = cyc;
        model.reset();
        clusters.reset();
        forget_links();
        sq_lat_armed = 0;
        dec_ready_low_until = 0;
        shown = null;
        dec_fifo.delete();
        stim.forget();
      end
    end else if (in_reset) begin
      in_reset   = 0;
      reset_end  = cyc;
      ready_seen = 0;
    end

    if (trace)
      $display("trace %0d: dec %b/%b disp0 %b/%b disp1 %b/%b copy0 %b/%b copy1 %b/%b cmt %b free %b sq %b",
               cyc, dec_valid, dec_ready, disp0_valid, disp0_ready, disp1_valid, disp1_ready,
               copy0_valid, copy0_ready, copy1_valid, copy1_ready, cmt_valid, cmt_ckfree, sq_valid);
    if (trace && (copy0_valid != 0 || copy1_valid != 0))
      $display("trace %0d: copy0 %h %h copy1 %h %h", cyc, copy0_op[19:0], copy0_op[39:20], copy1_op[19:0], copy1_op[39:20]);

    if (in_reset || cyc <= reset_end + 2) begin
      check_quiet();
    end else begin
      if (!ready_seen) begin
        if (dec_ready === 1'b1)
          ready_seen = 1;
        else if (cyc >= reset_end + 4)
          fail("dec_ready has not risen four cycles after the core reset");
        ready_seen = ready_seen || cyc >= reset_end + 4;
      end
      observe_decode();
      if (count_link && ((disp0_valid != 0 && disp0_ready !== 1'b1) || (disp1_valid != 0 && disp1_ready !== 1'b1)))
        stall_any++;
      observe_dispatch(0, disp0_valid, disp0_uop, disp0_ready);
      observe_dispatch(1, disp1_valid, disp1_uop, disp1_ready);
      observe_copy(0, copy0_valid, copy0_op, copy0_ready);
      observe_copy(1, copy1_valid, copy1_op, copy1_ready);
      model.process();
      clusters.step();
      if (free_watch)
        watch_free_wait();
      if (gap_watch)
        watch_occupancy();
      if (model.pending.size() == 0)
        last_progress = cyc;
      if (cyc - last_progress > 3000)
        fail("no micro-op has transferred for 3000 cycles");
    end
    if (trace_record || trace_compare)
      trace_outputs();

    decide();

    if (total_errors() >= 20) begin
      $display("too many errors");
      finish_run();
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits, output bit aborted);
    aborted = 0;
    error   = 0;
    rdata   = 0;
    waits   = 0;
    @(posedge pclk);
    apb_psel    <= 1;
    apb_penable <= 0;
    apb_paddr   <= addr;
    apb_pwrite  <= write;
    apb_pwdata  <= wdata;
    @(posedge pclk);
    apb_penable <= 1;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail("apb_pready is unknown");
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to %h never ends", addr));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr === 1'b1;
    if (!aborted && apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
      fail("apb_pslverr is unknown");
    apb_psel    <= 0;
    apb_penable <= 0;
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] rdata, output bit error);
    int waits;
    bit aborted;
    apb_access(0, addr, 0, rdata, error, waits, aborted);
    if ((addr == ADDR_CTRL || addr == ADDR_STATUS) && waits != 0)
      fail($sformatf("read of %h took %0d wait states", addr, waits));
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] wdata, output bit error);
    logic [31:0] rdata;
    int          waits;
    bit          aborted;
    int          events;
    events = model.ctrl_events.size();
    if (addr == ADDR_CTRL)
      model.ctrl_write(cyc, cyc + 100000, ctrl_shadow, wdata[2:0]);
    apb_access(1, addr, wdata, rdata, error, waits, aborted);
    if (addr == ADDR_CTRL) begin
      model.ctrl_events[events].end_cycle = cyc;
      if (!error)
        ctrl_shadow = wdata[2:0];
      if (waits != 0)
        fail($sformatf("write of CTRL took %0d wait states", waits));
    end
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, bit error_wanted);
    logic [31:0] rdata;
    bit          error;
    apb_read(addr, rdata, error);
    if (error != error_wanted)
      fail($sformatf("read of %h ends with pslverr %0d, expected %0d", addr, error, error_wanted));
    else if (!error && rdata !== value)
      fail($sformatf("read of %h gives %h, expected %h", addr, rdata, value));
  endtask

  task automatic expect_write(logic [11:0] addr, logic [31:0] value, bit error_wanted);
    bit error;
    apb_write(addr, value, error);
    if (error != error_wanted)
      fail($sformatf("write of %h ends with pslverr %0d, expected %0d", addr, error, error_wanted));
  endtask

  // ==========================================================================
  // Test utilities
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic all_ready();
    disp_ready_pct[0] = 100;
    disp_ready_pct[1] = 100;
    copy_ready_pct[0] = 100;
    copy_ready_pct[1] = 100;
  endtask

  task automatic set_readies(int dispatch, int copy);
    disp_ready_pct[0] = dispatch;
    disp_ready_pct[1] = dispatch;
    copy_ready_pct[0] = copy;
    copy_ready_pct[1] = copy;
  endtask

  // Stops decode and waits until every micro-op has left and committed
  task automatic drain();
    int waited;
    traffic_on = 0;
    commit_on  = 1;
    commit_pct = 100;
    ckfree_on  = 1;
    squash_pct = 0;
    all_ready();
    waited = 0;
    while ((shown != null || dec_fifo.size() != 0 || model.pending.size() != 0 || model.rob.size() != 0
            || model.allocated_entries() != 0) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("drain did not finish: %0d micro-ops wait, %0d uncommitted", model.pending.size(), model.rob.size()));
    cycles(8);
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst_n = 0;
    cycles(length);
    rst_n = 1;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (dec_ready !== 1'b1 && waited < 100) begin
      cycles(1);
      waited++;
    end
  endtask

  task automatic push_group(ren_stim_group group);
    dec_fifo.push_back(group);
  endtask

  task automatic wait_fifo();
    int waited;
    waited = 0;
    while ((dec_fifo.size() != 0 || shown != null) && waited < 1000) begin
      cycles(1);
      waited++;
    end
  endtask

  task automatic request_squash(int kind, int keep);
    int waited;
    sq_kind     = kind;
    sq_req_keep = keep;
    waited      = 0;
    while (sq_kind != SQ_NONE && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (sq_kind != SQ_NONE) begin
      sq_kind = SQ_NONE;
      fail("a requested squash found no point");
    end
  endtask

  // Core traffic while the APB side toggles the enables
  task automatic ctrl_toggler(int count);
    bit error;
    repeat (count) begin
      repeat (rng.range(10, 40)) @(posedge pclk);
      apb_write(ADDR_CTRL, {29'd0, 1'b1, 2'(rng.next())}, error);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ==========================================================================
  // workload
  // ==========================================================================

  // Four micro-ops on each cluster, each reading values that the group before
  // wrote on its own cluster. One source of one lane reads instead a value of
  // the group before from the other cluster, so that every group needs
  // exactly one copy. The copies go one way for 32 groups, then the other.
  function automatic ren_stim_group copy_stream_group(int g);
    ren_stim_group group;
    bit            from;
    int            reader;
    int            position;
    bit   [4:0]    bank [2];
    bit   [4:0]    earlier_bank [2];
    bit   [4:0]    source [3];
    bit            read [3];
    int            index [2];
    bit            cluster;
    from            = 1'((g / 32) % 2);
    reader          = g % 4;
    position        = g % 3;
    bank[0]         = g % 2 ? 5'd8 : 5'd0;
    bank[1]         = g % 2 ? 5'd24 : 5'd16;
    earlier_bank[0] = g % 2 ? 5'd0 : 5'd8;
    earlier_bank[1] = g % 2 ? 5'd16 : 5'd24;
    index           = '{0, 0};
    group           = new();
    for (int l = 0; l < 8; l++) begin
      cluster = (l + g) % 8 < 4 ? 1'b0 : 1'b1;
      for (int n = 0; n < 3; n++) begin
        read[n]   = n < 2;
        source[n] = earlier_bank[cluster] + 5'((index[cluster] + n) % 4);
      end
      if (cluster != from && index[cluster] == reader) begin
        read[position]   = 1;
        source[position] = earlier_bank[from] + 5'(reader);
      end
      group.add(make_uop(CLASS_ALU, cluster, 0, 1, bank[cluster] + 5'(index[cluster]),
                         read[0], source[0], read[1], source[1], read[2], source[2]));
      index[cluster]++;
    end
    return group;
  endfunction

  task automatic test_workload();
    real rate;
    real copy_rate;
    int  plain_latency;
    int  copy_latency;
    int  copies_before;
    int  copies;
    int  window;
    stim.workload();
    all_ready();
    commit_on  = 1;
    commit_pct = 100;
    ckfree_on  = 1;
    traffic_on = 1;
    cycles(60);
    lat_from  = cyc;
    lat_to    = cyc + 2000;
    xfer_from = cyc + 50;
    xfer_to   = cyc + 2050;
    cycles(2060);
    traffic_on = 0;
    rate = real'(xfer_count) / real'(xfer_to - xfer_from);
    plain_latency = lat_max;
    if (xfer_count < 8 * (xfer_to - xfer_from))
      fail($sformatf("%0d micro-ops dispatched in %0d cycles, below eight a cycle", xfer_count, xfer_to - xfer_from));

    // one copy a group
    window = 1000;
    for (int g = 0; g < window + 100; g++)
      push_group(copy_stream_group(g));
    cycles(50);
    lat_max    = 0;
    xfer_count = 0;
    lat_from   = cyc;
    lat_to     = cyc + window;
    xfer_from  = cyc + 10;
    xfer_to    = cyc + 10 + window;
    cycles(10);
    copies_before = model.copies_sent;
    cycles(window);
    copy_rate    = real'(xfer_count) / real'(window);
    copy_latency = lat_max;
    copies       = model.copies_sent - copies_before;
    wait_fifo();
    if (xfer_count < 8 * window)
      fail($sformatf("%0d micro-ops dispatched in %0d cycles of one copy a group, below eight a cycle", xfer_count, window));
    if (copies < window - 8 || copies > window + 8)
      fail($sformatf("%0d copies in %0d cycles of one copy a group", copies, window));

    $display("FIGURE copy_uops_per_cycle %0.3f", copy_rate);
    $display("FIGURE copy_dispatch_latency_cycles %0d", copy_latency);
    $display("FIGURE uops_per_cycle %0.3f", rate < copy_rate ? rate : copy_rate);
    $display("FIGURE dispatch_latency_cycles %0d", plain_latency > copy_latency ? plain_latency : copy_latency);
    if (plain_latency > 6 || copy_latency > 6)
      fail($sformatf("dispatch latency %0d cycles, %0d with one copy a group", plain_latency, copy_latency));
  endtask

  // ==========================================================================
  // random
  // ==========================================================================

  task automatic test_random();
    stim.random_mix();
    commit_on  = 1;
    commit_pct = 60;
    ckfree_on  = 1;
    squash_pct = 4;
    squash_gap = 6;
    traffic_on = 1;
    fork
      ctrl_toggler(14);
    join_none
    for (int phase = 0; phase < 6; phase++) begin
      disp_ready_pct[0] = rng.range(30, 100);
      disp_ready_pct[1] = rng.range(30, 100);
      copy_ready_pct[0] = rng.range(30, 100);
      copy_ready_pct[1] = rng.range(30, 100);
      commit_pct        = rng.range(30, 100);
      commit_max        = rng.range(1, 16);
      cycles(450);
    end
    commit_max = 64;
  endtask

  // ==========================================================================
  // squash
  // ==========================================================================

  // Dispatched branch groups that are not yet committed, oldest first
  function automatic void branch_groups(output ren_group found [$]);
    ren_group group;
    found.delete();
    foreach (model.rob[n]) begin
      group = model.groups[model.rob[n].gid];
      if (model.rob[n].branch && group.epoch > model.freed_count && (found.size() == 0 || found[found.size() - 1] != group))
        found.push_back(group);
    end
  endfunction

  function automatic int branch_lane(ren_group group);
    foreach (group.uops[l])
      if (group.uops[l].branch)
        return l;
    return 0;
  endfunction

  task automatic wait_branch_groups(int wanted);
    ren_group found [$];
    int       waited;
    commit_on = 0;
    waited    = 0;
    branch_groups(found);
    while (found.size() < wanted && waited < 300) begin
      cycles(1);
      waited++;
      branch_groups(found);
    end
    if (found.size() < wanted)
      fail("not enough dispatched branch groups");
  endtask

  // Keeps at least every committed lane, as the reorder buffer never squashes those
  task automatic explicit_squash(ren_group group, int keep);
    sq_kind      = SQ_EXPLICIT;
    sq_req_entry = model.entry_of(group.epoch);
    sq_req_keep  = keep < first_live_lane(group) ? first_live_lane(group) : keep;
  endtask

  // Two squashes a distance apart, the second at an older point (order 0), the
  // same point (1), a larger keep (2) or a younger entry (3)
  task automatic squash_pair(int distance, int order);
    ren_group found [$];
    ren_group first;
    ren_group second;
    int       keep_first;
    int       keep_second;
    wait_branch_groups(3);
    branch_groups(found);
    if (found.size() < 3)
      return;
    first      = found[1];
    keep_first = branch_lane(first) + 1;
    case (order)
      0: begin
        second      = found[0];
        keep_second = branch_lane(second) + 1;
      end
      1: begin
        second      = first;
        keep_second = keep_first;
      end
      2: begin
        second      = first;
        keep_second = keep_first + 1;
      end
      default: begin
        second      = found[found.size() - 1];
        keep_second = branch_lane(second) + 1;
      end
    endcase
    $display("squash pair: distance %0d order %0d", distance, order);
    explicit_squash(first, keep_first);
    cycles(distance);
    explicit_squash(second, keep_second);
    cycles(1);
    if (sq_kind != SQ_NONE)
      fail("squash request not taken");
    cycles(12);
    commit_on  = 1;
    commit_pct = 40;
    cycles(10);
  endtask

  task automatic test_squash();
    ren_group found [$];
    stim.random_mix();
    stim.cluster_max = 4;
    stim.branch_pct  = 70;
    all_ready();
    commit_on  = 1;
    commit_pct = 30;
    ckfree_on  = 1;
    traffic_on = 1;
    cycles(40);

    // latency, each squash alone with every link ready
    sq_lat_measure = 1;
    for (int n = 0; n < 12; n++) begin
      wait_branch_groups(1);
      commit_on = 1;
      request_squash(n % 2 ? SQ_YOUNGEST : SQ_RANDOM, -1);
      cycles(rng.range(12, 20));
    end
    sq_lat_measure = 0;
    $display("FIGURE squash_latency_cycles %0d", sq_lat_max);
    if (sq_lat_count == 0)
      fail("no squash latency was measured");

    // two squashes one cycle apart, and one in each cycle of a restore
    for (int distance = 1; distance <= 4; distance++)
      for (int order = 0; order < 4; order++)
        squash_pair(distance, order);

    // an entry freed before
    commit_on  = 1;
    commit_pct = 100;
    cycles(30);
    if (model.freed_count >= 1 && model.allocated_entries() < 60) begin
      sq_kind      = SQ_EXPLICIT;
      sq_req_entry = model.entry_of(model.freed_count);
      sq_req_keep  = 1;
      cycles(2);
      if (sq_last_taken)
        fail("the bench expected a squash of a freed entry to be taken");
    end else begin
      fail("no freed entry to squash");
    end
    cycles(20);

    // a squash naming the entry freed in the same cycle
    for (int n = 0; n < 3; n++) begin
      commit_pct = 20;
      cycles(20);
      commit_pct = 100;
      request_squash(SQ_AT_FREE, 2);
      cycles(15);
    end

    // a squash at a younger entry while the oldest is freed
    for (int n = 0; n < 3; n++) begin
      commit_pct = 20;
      cycles(20);
      commit_pct = 100;
      sq_req_free = 1;
      request_squash(SQ_YOUNGEST, -1);
      cycles(15);
    end

    // a squash in a cycle with commit releases
    for (int n = 0; n < 4; n++) begin
      commit_pct = 100;
      cycles(10);
      sq_req_release = 1;
      request_squash(SQ_YOUNGEST, -1);
      cycles(15);
    end
  endtask

  // ==========================================================================
  // stall_squash
  // ==========================================================================

  // The branch at slot 0 leaves on the other link, and the lanes of the
  // stalled cluster wait in its skid register behind one micro-op. Lane 1
  // holds slot 4 or 5, whose slot numbers differ from those of lanes 2 and 3
  // in bit 1.
  function automatic ren_stim_group skid_group(bit cluster, int layout);
    ren_stim_group group;
    bit            on_link [8];
    group = new();
    for (int slot = 0; slot < 8; slot++)
      on_link[slot] = layout == 0 ? slot >= 4 : slot == 1 || (slot >= 4 && slot <= 6);
    for (int slot = 0; slot < 8; slot++)
      group.add(make_uop(slot == 0 ? CLASS_BRANCH : CLASS_ALU, on_link[slot] ? cluster : !cluster, slot == 0, 1,
                         5'(16 + slot), 0, 0, 0, 0, 0, 0));
    return group;
  endfunction

  // A squash at the branch with every keep from 1 to 7 while the skid is
  // full. The kept lanes must leave once the link is ready again.
  task automatic skid_keeps();
    ren_stim_group group;
    ren_uop        uop;
    bit            cluster;
    int            layout;
    int            keep;
    drain();
    for (int round = 0; round < 28; round++) begin
      cluster = round % 2;
      layout  = (round / 2) % 2;
      keep    = round / 4 + 1;
      all_ready();
      commit_on = 0;
      disp_ready_pct[cluster] = 0;
      push_group(single(idle_uop(cluster)));
      group = skid_group(cluster, layout);
      push_group(group);
      wait_fifo();
      cycles(8);
      sq_req_seq = group.seqs[0];
      request_squash(SQ_SEQ, keep);
      cycles(2);
      all_ready();
      cycles(12);
      for (int lane = 1; lane < keep; lane++) begin
        uop = model.by_seq.exists(group.seqs[lane]) ? model.by_seq[group.seqs[lane]] : null;
        if (uop == null || uop.squashed || uop.transfer_cycle < 0)
          fail($sformatf("cluster %0d layout %0d keep %0d: kept slot %0d did not leave its link", cluster, layout, keep, lane));
      end
      drain();
    end
  endtask

  task automatic test_stall_squash();
    stim.random_mix();
    stim.branch_pct  = 60;
    stim.cross_pct   = 60;
    commit_on  = 1;
    commit_pct = 50;
    ckfree_on  = 1;
    traffic_on = 1;
    for (int mode = 0; mode < 5; mode++) begin
      for (int n = 0; n < 12; n++) begin
        stim.cluster_max = n % 2 ? 8 : 4;
        all_ready();
        commit_on = 1;
        cycles(rng.range(10, 20));
        wait_branch_groups(1);
        case (mode)
          0: disp_ready_pct[1] = 0;
          1: disp_ready_pct[0] = 0;
          2: copy_ready_pct[0] = 0;
          3: copy_ready_pct[1] = 0;
          default: begin
            disp_ready_pct[1] = 0;
            copy_ready_pct[0] = 0;
          end
        endcase
        cycles(rng.range(3, 8));
        request_squash(n % 3 == 2 ? SQ_RANDOM : SQ_YOUNGEST, -1);
        cycles(rng.range(1, 6));
      end
    end
    commit_on = 1;
    all_ready();
    skid_keeps();
  endtask

  // ==========================================================================
  // copies
  // ==========================================================================

  task automatic copy_burst();
    ren_stim_group group;
    bit [4:0]      base;
    bit            home;
    base  = 5'(rng.range(0, 3) * 8);
    home  = rng.chance(50);
    group = new();
    for (int l = 0; l < 4; l++)
      group.add(make_uop(CLASS_ALU, home, 0, 1, base + 5'(l), 1, 5'(rng.range(0, 31)), 0, 0, 0, 0));
    for (int l = 0; l < 4; l++)
      group.add(make_uop(CLASS_ALU, !home, 0, 1, base + 5'(l + 4), 1, 5'(rng.range(0, 31)), 0, 0, 0, 0));
    push_group(group);
    group = new();
    for (int l = 0; l < 4; l++)
      group.add(make_uop(CLASS_ALU, !home, l == 1, 1, 5'(rng.range(0, 31)), 1, base + 5'(l), 1, base + 5'((l + 1) % 4), 0, 0));
    for (int l = 0; l < 4; l++)
      group.add(make_uop(CLASS_STORE, home, 0, 0, 0, 1, base + 5'(l + 4), 1, base + 5'((l + 1) % 4 + 4), 0, 0));
    push_group(group);
  endtask

  // One micro-op on a cluster with no register and no source
  function automatic logic [71:0] idle_uop(bit cluster);
    return make_uop(CLASS_ALU, cluster, 0, 0, 0, 0, 0, 0, 0, 0, 0);
  endfunction

  function automatic ren_stim_group single(logic [71:0] uop);
    ren_stim_group group;
    group = new();
    group.add(uop);
    return group;
  endfunction

  // Two micro-ops that fill the dispatch output and wait registers of a
  // link whose ready is held low, so that the next bundle for that link
  // stays in copy scheduling
  task automatic block_link(bit cluster);
    disp_ready_pct[cluster] = 0;
    push_group(single(idle_uop(cluster)));
    push_group(single(idle_uop(cluster)));
  endtask

  // Lane 0 writes r24 on the home cluster, and the slot reads it on the other
  // cluster at one source only. Lanes between them are idle, at most four on
  // a cluster, so that the group is one bundle.
  function automatic ren_stim_group local_group(int slot, int source, bit home);
    ren_stim_group group;
    int            on_home;
    bit            read [3];
    group   = new();
    on_home = 1;
    group.add(make_uop(CLASS_ALU, home, 0, 1, 24, 0, 0, 0, 0, 0, 0));
    for (int lane = 1; lane < slot; lane++) begin
      group.add(idle_uop(on_home < 4 ? home : !home));
      on_home++;
    end
    for (int n = 0; n < 3; n++)
      read[n] = n == source;
    group.add(make_uop(CLASS_ALU, !home, 0, 1, 25, read[0], 24, read[1], 24, read[2], 24));
    return group;
  endfunction

  // Every source position reads a register allocated earlier in its bundle,
  // first while the bundle waits for its dispatch link, then in two groups
  // back to back
  task automatic local_copies();
    bit home;
    drain();
    for (int slot = 1; slot < LANES; slot++) begin
      for (int source = 0; source < 3; source++) begin
        home = (slot + source) % 2;
        block_link(!home);
        push_group(local_group(slot, source, home));
        wait_fifo();
        cycles(8);
        disp_ready_pct[!home] = 100;
        push_group(local_group(slot, source, home));
        push_group(local_group(slot, source, home));
        wait_fifo();
        cycles(4);
      end
    end
    drain();
  endtask

  // After a core reset each slice picks its registers from the lowest up, so
  // r0 to r3 receive offset 0 of the home cluster's four slices and r4 to r7
  // offset 1. Offset 0 is then released while the free queues are full. A
  // bundle reads the offset 1 values on the other cluster and waits for its
  // dispatch link, and a later allocation lets each slice pick its offset 0
  // register, the neighbour of a value whose copy is already loaded. The
  // rounds cover each of the 24 source positions with a value of each slice.
  task automatic copy_picks();
    ren_stim_group group;
    ren_stim_group values [2];
    bit            home;
    int            first;
    int            rotation;
    int            on_home;
    int            last_slot;
    int            position;
    bit            read [3];
    bit   [4:0]    source [3];
    bit            consumer;
    for (int round = 0; round < 24; round++) begin
      first    = 4 * (round % 6);
      rotation = round / 6;
      home     = rotation % 2;
      drain();
      core_reset(2);
      wait_ready();
      commit_on  = 1;
      commit_pct = 100;

      // offset 0 in r0 to r3, offset 1 in r4 to r7, then offset 0 released
      for (int g = 0; g < 2; g++) begin
        values[g] = new();
        for (int i = 0; i < 4; i++)
          values[g].add(make_uop(CLASS_ALU, home, 0, 1, 5'(4 * g + i), 0, 0, 0, 0, 0, 0));
        push_group(values[g]);
      end
      group = new();
      for (int i = 0; i < 4; i++)
        group.add(make_uop(CLASS_MOVZ, home, 0, 1, 5'(i), 0, 0, 0, 0, 0, 0));
      push_group(group);
      wait_fifo();
      cycles(12);

      // positions first to first + 3 read offset 1 of slices rotation onwards
      block_link(!home);
      group     = new();
      on_home   = 0;
      last_slot = (first + 3) / 3;
      for (int slot = 0; slot <= last_slot; slot++) begin
        consumer = 0;
        for (int n = 0; n < 3; n++) begin
          position  = 3 * slot + n;
          read[n]   = position >= first && position <= first + 3;
          source[n] = 5'(4 + (position - first + rotation) % 4);
          consumer  = consumer || read[n];
        end
        if (consumer) begin
          group.add(make_uop(CLASS_STORE, !home, 0, 0, 0, read[0], source[0], read[1], source[1], read[2], source[2]));
        end else begin
          group.add(idle_uop(on_home < 4 ? home : !home));
          on_home++;
        end
      end
      push_group(group);
      wait_fifo();
      cycles(10);

      // allocations on the home cluster while the bundle waits
      group = new();
      for (int i = 0; i < 4; i++)
        group.add(make_uop(CLASS_ALU, home, 0, 1, 5'(8 + i), 0, 0, 0, 0, 0, 0));
      push_group(group);
      wait_fifo();
      cycles(6);
      disp_ready_pct[!home] = 100;
      cycles(12);
    end
    drain();
  endtask

  // Lanes 0 to 3 on the home cluster write r1 to r4, or r9 to r12 in odd
  // groups. Lanes 4 and 5 on the other cluster read the first two values of
  // this group or of the one before, and lanes 6 and 7 are idle.
  function automatic ren_stim_group order_group(int g, bit home, bit same);
    ren_stim_group group;
    bit   [4:0]    bank;
    bit   [4:0]    read_bank;
    bank      = g % 2 ? 5'd9 : 5'd1;
    read_bank = same ? bank : (g % 2 ? 5'd1 : 5'd9);
    group     = new();
    for (int i = 0; i < 4; i++)
      group.add(make_uop(CLASS_ALU, home, 0, 1, bank + 5'(i), 0, 0, 0, 0, 0, 0));
    for (int i = 0; i < 2; i++)
      group.add(make_uop(CLASS_STORE, !home, 0, 0, 0, 1, read_bank + 5'(i), 0, 0, 0, 0));
    group.add(idle_uop(!home));
    group.add(idle_uop(!home));
    return group;
  endfunction

  // Copies that reach the home cluster ahead of the micro-op that produces
  // their value. Every home register is reused about twice in each stream,
  // so the home cluster holds a written value of its last life when the copy
  // of its new life arrives. With stalls, the home dispatch link is held for
  // 3 to 8 cycles while the copy link stays ready.
  task automatic producer_order();
    int ahead;
    bit home;
    bit same;
    bit stall;
    drain();
    for (int variant = 0; variant < 8; variant++) begin
      home  = variant[0];
      same  = !variant[1];
      stall = variant[2];
      clusters.clear_statistics();
      all_ready();
      commit_on  = 1;
      commit_pct = 100;
      for (int g = 0; g < 150; g++) begin
        push_group(order_group(g, home, same));
        if (stall && g % 8 == 4)
          hold_link_cycles[home] = rng.range(3, 8);
        cycles(1);
      end
      wait_fifo();
      drain();
      ahead = clusters.copies_ahead;
      $display("producer order: home %0d, %s group, stalls %0d: %0d copies ahead of their producer, %0d over a written value, longest lead %0d cycles, at most %0d marked copies waiting",
               home, same ? "same" : "previous", stall, ahead, clusters.stale_exposed, clusters.longest_lead,
               clusters.most_marked);
      if ((same || stall) && clusters.stale_exposed == 0)
        fail($sformatf("no copy reached home cluster %0d ahead of its producer while the last value was written", home));
      if (stall && clusters.longest_lead < 3)
        fail($sformatf("no copy led its producer by 3 cycles on home cluster %0d", home));
    end
  endtask

  task automatic test_copies();
    stim.random_mix();
    stim.cross_pct = 90;
    commit_on  = 1;
    commit_pct = 70;
    ckfree_on  = 1;
    squash_pct = 1;
    squash_gap = 20;
    traffic_on = 1;
    for (int phase = 0; phase < 8; phase++) begin
      disp_ready_pct[0] = rng.range(30, 100);
      disp_ready_pct[1] = rng.range(30, 100);
      copy_ready_pct[0] = rng.range(15, 100);
      copy_ready_pct[1] = rng.range(15, 100);
      stim.cluster_max  = phase % 2 ? 8 : 4;
      for (int n = 0; n < 6; n++) begin
        copy_burst();
        cycles(rng.range(20, 50));
      end
    end
    local_copies();
    copy_picks();
    producer_order();
  endtask

  // ==========================================================================
  // alias
  // ==========================================================================

  task automatic test_alias();
    ren_stim_group group;
    int            dest;
    drain();
    dest = 8;
    for (int count = 0; count <= 4; count++) begin
      for (int variant = 0; variant < 2; variant++) begin
        $display("alias: source count %0d, commits %s", count, variant ? "on" : "off");

        // source register r1 with the wanted count
        group = new();
        if (count == 0)
          group.add(make_uop(CLASS_MOVZ, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0));
        else
          group.add(make_uop(CLASS_ALU, rng.chance(50), 0, 1, 1, 1, 2, 0, 0, 0, 0));
        push_group(group);
        wait_fifo();
        cycles(8);
        for (int n = 1; n < count; n++) begin
          group = new();
          group.add(make_uop(CLASS_MOV, rng.chance(50), 0, 1, 5'(2 + n), 1, 1, 0, 0, 0, 0));
          push_group(group);
          wait_fifo();
          cycles(8);
        end

        // back-to-back groups of four moves from r1
        commit_on = variant;
        for (int g = 0; g < 6; g++) begin
          group = new();
          for (int l = 0; l < 4; l++) begin
            group.add(make_uop(CLASS_MOV, rng.chance(50), 0, 1, 5'(dest), 1, 1, 0, 0, 0, 0));
            dest = dest == 31 ? 8 : dest + 1;
          end
          push_group(group);
        end
        wait_fifo();
        cycles(20);
        drain();
      end
    end
    margin_sweep();
  endtask

  // Zeroing idioms on every architectural register, then a drain, which
  // leaves no register live
  task automatic clear_map();
    ren_stim_group group;
    for (int g = 0; g < 4; g++) begin
      group = new();
      for (int l = 0; l < 8; l++)
        group.add(make_uop(CLASS_MOVZ, l[0], 0, 1, 5'(8 * g + l), 0, 0, 0, 0, 0, 0));
      push_group(group);
    end
    drain();
  endtask

  task automatic wait_renamed();
    int waited;
    waited = 0;
    while ((dec_fifo.size() != 0 || shown != null || model.pending.size() != 0) && waited < 1000) begin
      cycles(1);
      waited++;
    end
  endtask

  // Four moves on a cluster, r(base) to r(base + 3) from r(source) onwards
  function automatic ren_stim_group move_group(bit cluster, bit [4:0] base, bit [4:0] source);
    ren_stim_group group;
    group = new();
    for (int i = 0; i < 4; i++)
      group.add(make_uop(CLASS_MOV, cluster, 0, 1, base + 5'(i), 1, source + 5'(i), 0, 0, 0, 0));
    return group;
  endfunction

  // Without commits, each batch takes four registers of each cluster and
  // gives each two aliases after its allocation. Once those counts are in,
  // a move from each register finds a count of 3 and must be aliased. The
  // registers stay live, so the batches go through every register.
  task automatic margin_pass();
    ren_stim_group group;
    int            batches;
    commit_on = 0;
    batches   = 0;
    while (model.free_registers(0) >= 4 && model.free_registers(1) >= 4) begin
      group = new();
      for (int i = 0; i < 8; i++)
        group.add(make_uop(CLASS_ALU, i >= 4, 0, 1, 5'(i), 0, 0, 0, 0, 0, 0));
      push_group(group);
      wait_fifo();
      cycles(3);
      for (int step = 1; step <= 2; step++)
        for (int half = 0; half < 2; half++)
          push_group(move_group(half[0], 5'(8 * step + 4 * half), 5'(4 * half)));
      wait_fifo();
      cycles(5);
      for (int half = 0; half < 2; half++)
        push_group(move_group(half[0], 5'(24 + 4 * half), 5'(4 * half)));
      wait_fifo();
      if (model.free_registers(0) < 16 || model.free_registers(1) < 16)
        wait_renamed();
      batches++;
    end
    $display("margin pass: %0d batches, %0d and %0d registers left free", batches,
             model.free_registers(0), model.free_registers(1));
    clear_map();
  endtask

  // Two passes one acquisition apart for every register, so that each
  // register meets the margin with either parity of its acquisitions
  task automatic margin_sweep();
    ren_stim_group group;
    clear_map();
    margin_pass();
    commit_on = 0;
    for (int g = 0; g < 64; g++) begin
      group = new();
      for (int i = 0; i < 8; i++)
        group.add(make_uop(CLASS_ALU, i >= 4, 0, 1, 5'(i), 0, 0, 0, 0, 0, 0));
      push_group(group);
    end
    wait_fifo();
    clear_map();
    margin_pass();
  endtask

  // ==========================================================================
  // replica
  // ==========================================================================

  // Waits until the group is on the decode link and gives its first sequence number
  task automatic shown_seq(ren_stim_group group, output int seq);
    int waited;
    waited = 0;
    while (group.seqs.size() == 0 && waited < 500) begin
      cycles(1);
      waited++;
    end
    seq = group.seqs.size() ? group.seqs[0] : -1;
  endtask

  task automatic wait_presented(ren_stim_group group, int first_lane, int last_lane);
    int waited;
    bit done;
    waited = 0;
    done   = 0;
    while (!done && waited < 200) begin
      done = group.seqs.size() > last_lane;
      for (int l = first_lane; l <= last_lane && done; l++)
        done = model.by_seq.exists(group.seqs[l]) && model.by_seq[group.seqs[l]].present_cycle >= 0;
      if (!done) begin
        cycles(1);
        waited++;
      end
    end
    if (!done)
      fail($sformatf("lanes %0d to %0d of a group were never presented", first_lane, last_lane));
  endtask

  // First architectural register of the bank that fill group g writes.
  // Every group writes bank 0 in the plain order. In the paired order, even
  // blocks of four groups write banks 0 to 3 and odd blocks banks 2, 3, 0
  // and 1. Each block is then released in the order 2, 3, 0, 1, and every
  // register is released before its neighbour one lower in its slice.
  function automatic bit [4:0] fill_bank(int g, bit paired);
    if (!paired)
      return 0;
    return 5'(4 * ((g % 4 + 2 * ((g / 4) % 2)) % 4));
  endfunction

  // Two values on cluster 0 and two on cluster 1 in the bank. Cluster 1
  // reads this group's cluster 0 values, and cluster 0 the cluster 1 values
  // of the group before, so that every value is copied once.
  function automatic ren_stim_group sweep_fill_group(int g, bit paired);
    ren_stim_group group;
    bit   [4:0]    bank;
    bit   [4:0]    earlier;
    bank    = fill_bank(g, paired);
    earlier = fill_bank(g > 0 ? g - 1 : 0, paired);
    group   = new();
    for (int i = 0; i < 2; i++)
      group.add(make_uop(CLASS_ALU, 0, 0, 1, bank + 5'(i), g > 0, earlier + 5'(2 + i), 0, 0, 0, 0));
    for (int i = 0; i < 2; i++)
      group.add(make_uop(CLASS_ALU, 1, 0, 1, bank + 5'(2 + i), 1, bank + 5'(i), 0, 0, 0, 0));
    return group;
  endfunction

  // Stores on the cluster that lacks the values of r20 to r23
  function automatic ren_stim_group sweep_readers();
    ren_stim_group group;
    group = new();
    for (int i = 0; i < 4; i++)
      group.add(make_uop(CLASS_STORE, i < 2, 0, 0, 0, 1, 5'(20 + i), 0, 0, 0, 0));
    return group;
  endfunction

  // With every register live, a group's second bundle waits for registers
  // after its checkpoint is taken. Each step releases two registers of each
  // cluster whose earlier values were copied, and the second bundle takes
  // them. A younger group loads copies of them that the squash drops on the
  // stalled copy links, and the squash keeps the whole group. The readers
  // after the restore need those copies again. Round r takes steps 60r to
  // 60r + 59, one checkpoint each, after the registers of the earlier steps
  // are released and allocated again.
  localparam int FILL_GROUPS  = USED_PER_CLUSTER / 2;
  localparam int REPLAY_STEPS = USED_PER_CLUSTER / 4;

  task automatic replay_round(int round, bit paired);
    ren_stim_group fill [$];
    ren_stim_group releasers [$];
    ren_stim_group group;
    ren_stim_group point;
    int            waited;
    drain();
    core_reset(2);
    wait_ready();
    all_ready();
    commit_on    = 1;
    commit_pct   = 100;
    commit_until = 0;

    // every register of both clusters, each copied
    for (int g = 0; g < FILL_GROUPS; g++) begin
      fill.push_back(sweep_fill_group(g, paired));
      push_group(fill[g]);
      if (g >= (paired ? 4 : 1))
        releasers.push_back(fill[g]);
    end
    group = new();
    for (int i = 0; i < 2; i++)
      group.add(make_uop(CLASS_STORE, 0, 0, 0, 0, 1, fill_bank(FILL_GROUPS - 1, paired) + 5'(2 + i), 0, 0, 0, 0));
    push_group(group);
    for (int bank = 0; bank < (paired ? 4 : 1); bank++) begin
      group = new();
      for (int i = 0; i < 4; i++)
        group.add(make_uop(CLASS_MOVZ, i[0], 0, 1, 5'(4 * bank + i), 0, 0, 0, 0, 0, 0));
      push_group(group);
      releasers.push_back(group);
    end
    wait_fifo();

    // registers of the earlier steps released and taken again
    if (round > 0) begin
      commit_until = releasers[REPLAY_STEPS * round - 1].seqs[3];
      for (int g = 0; g < REPLAY_STEPS * round; g++) begin
        group = new();
        for (int i = 0; i < 4; i++)
          group.add(make_uop(CLASS_ALU, i >= 2, 0, 1, 5'(24 + i), 0, 0, 0, 0, 0, 0));
        push_group(group);
      end
      wait_fifo();
    end
    wait_renamed();

    for (int step = REPLAY_STEPS * round; step < REPLAY_STEPS * (round + 1); step++) begin
      // branch and three idle micro-ops, then two values on each cluster
      point = new();
      point.add(make_uop(CLASS_BRANCH, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0));
      for (int i = 1; i < 4; i++)
        point.add(idle_uop(0));
      for (int i = 0; i < 4; i++)
        point.add(make_uop(CLASS_ALU, i >= 2, 0, 1, 5'(20 + i), 0, 0, 0, 0, 0, 0));
      push_group(point);
      wait_presented(point, 0, 0);
      group        = releasers[step];
      commit_until = group.seqs[group.seqs.size() - 1];
      wait_presented(point, 4, 7);

      // copies loaded and held, then dropped by the squash
      copy_ready_pct[0] = 0;
      copy_ready_pct[1] = 0;
      push_group(sweep_readers());
      waited = 0;
      while ((copy0_valid !== 2'b11 || copy1_valid !== 2'b11) && waited < 40) begin
        cycles(1);
        waited++;
      end
      sq_req_seq = point.seqs[0];
      request_squash(SQ_SEQ, 8);
      cycles(2);
      all_ready();
      push_group(sweep_readers());
    end
    wait_renamed();
    commit_until = -1;
  endtask

  // Stores on the other cluster that read the values in r0 to r7
  function automatic ren_stim_group neighbour_readers();
    ren_stim_group group;
    group = new();
    for (int i = 0; i < 8; i++)
      group.add(make_uop(CLASS_STORE, i < 4, 0, 0, 0, 1, 5'(i), 0, 0, 0, 0));
    return group;
  endfunction

  // Cluster 1 takes the four slots from the rotation up, wrapping at slot 7
  function automatic bit point_cluster(int slot, int rotation);
    return (slot - rotation % 8 + 8) % 8 < 4;
  endfunction

  // After a core reset each slice picks its registers from the lowest up, so
  // without commits step k gives its values offset 2k of every slice and its
  // point group offset 2k + 1, the neighbours one higher. The values are
  // copied before the point's checkpoint, and the squash keeps the whole
  // point, whose replay may clear the masks of its own registers only. The
  // readers after the restore therefore need no copy, although the interface
  // would allow one. Each pass moves the point's clusters on by one slot.
  task automatic neighbour_pass(int pass);
    ren_stim_group values;
    ren_stim_group point;
    int            seq;
    int            sent;
    drain();
    core_reset(2);
    wait_ready();
    all_ready();
    commit_on = 0;
    for (int step = 0; step < USED_PER_CLUSTER / 8; step++) begin
      // values, copied to the other cluster
      values = new();
      for (int i = 0; i < 8; i++)
        values.add(make_uop(CLASS_ALU, i >= 4, 0, 1, 5'(i), 0, 0, 0, 0, 0, 0));
      push_group(values);
      push_group(neighbour_readers());
      wait_renamed();

      // branch and seven values, all kept
      point = new();
      for (int slot = 0; slot < 8; slot++)
        point.add(make_uop(slot == 0 ? CLASS_BRANCH : CLASS_ALU, point_cluster(slot, step + pass), slot == 0, 1,
                           5'(8 + slot), 0, 0, 0, 0, 0, 0));
      push_group(point);
      shown_seq(point, seq);
      sq_req_seq = seq;
      request_squash(SQ_SEQ, 8);
      cycles(4);

      // the same values read again
      sent = model.copies_sent;
      push_group(neighbour_readers());
      wait_renamed();
      if (model.copies_sent != sent)
        fail($sformatf("pass %0d step %0d: %0d copies of values copied before the checkpoint", pass, step,
                       model.copies_sent - sent));
    end
    drain();
  endtask

  // Lanes 0 to 3 idle on the home cluster, lanes 4 to 7 on the other cluster
  // read r4 to r7 at one source position, rotated
  function automatic ren_stim_group neighbour_reads(bit home, int source, int rotation);
    ren_stim_group group;
    bit   [4:0]    value;
    group = new();
    for (int lane = 0; lane < 4; lane++)
      group.add(idle_uop(home));
    for (int lane = 0; lane < 4; lane++) begin
      value = 5'(4 + (lane + rotation) % 4);
      group.add(make_uop(CLASS_STORE, !home, 0, 0, 0, source == 0, value, source == 1, value, source == 2, value));
    end
    return group;
  endfunction

  // After a core reset r0 to r3 take offset 0 of the home cluster's four
  // slices and r4 to r7 offset 1, and r4 to r7 are copied to the other
  // cluster. Offset 0 is released while the free queues are full, so the
  // next allocation lets each slice pick it again. The bundles right behind
  // that allocation read the offset 1 values, whose copies are in place, and
  // one of them is looked up in the cycle after the pick of its neighbour.
  // No copy may be sent. The rounds cover each source position of lanes 4
  // to 7 with a value of each slice, on both clusters.
  task automatic pick_neighbours();
    ren_stim_group group;
    bit            home;
    int            source;
    int            rotation;
    int            sent;
    for (int round = 0; round < 24; round++) begin
      home     = round % 2;
      source   = (round / 2) % 3;
      rotation = round / 6;
      drain();
      core_reset(2);
      wait_ready();
      all_ready();
      commit_on  = 1;
      commit_pct = 100;

      for (int g = 0; g < 2; g++) begin
        group = new();
        for (int i = 0; i < 4; i++)
          group.add(make_uop(CLASS_ALU, home, 0, 1, 5'(4 * g + i), 0, 0, 0, 0, 0, 0));
        push_group(group);
      end
      group = new();
      for (int i = 0; i < 4; i++)
        group.add(make_uop(CLASS_STORE, !home, 0, 0, 0, 1, 5'(4 + i), 0, 0, 0, 0));
      push_group(group);
      group = new();
      for (int i = 0; i < 4; i++)
        group.add(make_uop(CLASS_MOVZ, home, 0, 1, 5'(i), 0, 0, 0, 0, 0, 0));
      push_group(group);
      wait_fifo();
      cycles(12);

      sent  = model.copies_sent;
      group = new();
      for (int i = 0; i < 4; i++)
        group.add(make_uop(CLASS_ALU, home, 0, 1, 5'(8 + i), 0, 0, 0, 0, 0, 0));
      push_group(group);
      for (int b = 0; b < 6; b++)
        push_group(neighbour_reads(home, source, rotation));
      wait_renamed();
      cycles(4);
      if (model.copies_sent != sent)
        fail($sformatf("home %0d source %0d rotation %0d: %0d copies of values copied before", home, source, rotation,
                       model.copies_sent - sent));
    end
    drain();
  endtask

  // Two values on each cluster, r0 and r1 on cluster 0 and r2 and r3 on
  // cluster 1
  function automatic ren_stim_group walk_values();
    ren_stim_group group;
    group = new();
    for (int i = 0; i < 4; i++)
      group.add(make_uop(CLASS_ALU, i >= 2, 0, 1, 5'(i), 0, 0, 0, 0, 0, 0));
    return group;
  endfunction

  // For each i from first to last, a store on cluster 1 that reads r(i) and
  // r(8 + i), and one on cluster 0 that reads r(2 + i) and r(10 + i)
  function automatic ren_stim_group walk_readers(int first, int last);
    ren_stim_group group;
    group = new();
    for (int i = first; i <= last; i++) begin
      group.add(make_uop(CLASS_STORE, 1, 0, 0, 0, 1, 5'(i), 1, 5'(8 + i), 0, 0));
      group.add(make_uop(CLASS_STORE, 0, 0, 0, 0, 1, 5'(2 + i), 1, 5'(10 + i), 0, 0));
    end
    return group;
  endfunction

  // Branch, two values on each cluster in r8 to r11, and their readers on
  // the other cluster in the same bundle. Without values the four lanes
  // are idle.
  function automatic ren_stim_group walk_point(bit values);
    ren_stim_group group;
    group = new();
    group.add(make_uop(CLASS_BRANCH, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0));
    for (int i = 0; i < 4; i++)
      group.add(make_uop(CLASS_ALU, i >= 2, 0, values, 5'(8 + i), 0, 0, 0, 0, 0, 0));
    group.add(make_uop(CLASS_STORE, 1, 0, 0, 0, 1, 8, 0, 0, 0, 0));
    group.add(make_uop(CLASS_STORE, 1, 0, 0, 0, 1, 9, 0, 0, 0, 0));
    group.add(make_uop(CLASS_STORE, 0, 0, 0, 0, 1, 10, 1, 11, 0, 0));
    return group;
  endfunction

  // After a core reset and without commits, allocation walks through the
  // register file. Each step copies two new values of each cluster before a
  // checkpoint, one at a time so that each copy must set its own register's
  // bit alone. The point group then allocates the next two of each cluster
  // and copies them to its own later lanes. The squash keeps the whole
  // point, so every one of these copies remains, and the readers after the
  // restore must need none. Pass 1 opens with a point alone, so that each
  // register takes the other role.
  task automatic replica_walk(int pass, ref bit as_value [REG_NUMBERS], ref bit as_point [REG_NUMBERS]);
    ren_stim_group point;
    bit   [8:0]    read [$];
    int            seq;
    int            sent;
    int            start;
    drain();
    core_reset(2);
    wait_ready();
    all_ready();
    commit_on = 0;
    for (int step = 0; step < REPLAY_STEPS + pass; step++) begin
      // values, copied before the checkpoint
      if (step >= pass) begin
        push_group(walk_values());
        for (int i = 0; i < 2; i++) begin
          push_group(walk_readers(i, i));
          wait_renamed();
        end
        for (int r = 0; r < 4; r++)
          as_value[model.map_preg[r]] = 1;
      end

      // point with its own copies, all kept
      point = walk_point(step < REPLAY_STEPS);
      push_group(point);
      shown_seq(point, seq);
      sq_req_seq = seq;
      request_squash(SQ_SEQ, 8);
      cycles(4);
      if (step < REPLAY_STEPS)
        for (int r = 8; r < 12; r++)
          as_point[model.map_preg[r]] = 1;

      // the same values read again
      read.delete();
      for (int r = 0; r < 12; r++)
        if ((r < 4 || r >= 8) && !model.map_zero[r])
          read.push_back(model.map_preg[r]);
      sent  = model.copies_sent;
      start = cyc;
      push_group(walk_readers(0, 1));
      wait_renamed();
      foreach (read[n])
        for (int c = 0; c < model.copies[read[n]].size(); c++)
          if (model.copies[read[n]][c].cycle >= start)
            fail($sformatf("walk pass %0d step %0d: p%0d copied again after a squash that kept its copy", pass, step,
                           read[n]));
      if (model.copies_sent != sent)
        fail($sformatf("walk pass %0d step %0d: %0d copies after the restore", pass, step, model.copies_sent - sent));
    end
    drain();
  endtask

  // Both passes, then every register in use must have taken both roles
  task automatic walk_register_file();
    bit as_value [REG_NUMBERS];
    bit as_point [REG_NUMBERS];
    int missed;
    for (int pass = 0; pass < 2; pass++)
      replica_walk(pass, as_value, as_point);
    missed = 0;
    for (int p = 0; p < REG_NUMBERS; p++)
      if (!unused_number(9'(p)) && (!as_value[p] || !as_point[p]))
        missed++;
    $display("replica walk: %0d registers missed a role", missed);
    if (missed != 0)
      fail($sformatf("replica walk: %0d registers did not take both roles", missed));
  endtask

  task automatic test_replica();
    ren_stim_group first;
    ren_stim_group second;
    ren_stim_group third;
    int            seq;
    bit            home;
    all_ready();
    commit_on  = 1;
    commit_pct = 100;
    ckfree_on  = 1;

    // registers reused after a copy, then a squash to a group that allocates them
    for (int n = 0; n < 40; n++) begin
      home  = n % 2;
      first = new();
      first.add(make_uop(CLASS_ALU, home, 0, 1, 5, 1, 6, 1, 7, 0, 0));
      first.add(make_uop(CLASS_ALU, !home, 0, 1, 9, 1, 5, 0, 0, 0, 0));
      push_group(first);
      second = new();
      second.add(make_uop(CLASS_BRANCH, home, 1, 0, 0, 1, 6, 0, 0, 0, 0));
      second.add(make_uop(CLASS_ALU, home, 0, 1, 5, 1, 6, 0, 0, 0, 0));
      second.add(make_uop(CLASS_ALU, !home, 0, 1, 10, 1, 5, 0, 0, 0, 0));
      second.add(make_uop(CLASS_ALU, home, 0, 1, 14, 1, 5, 0, 0, 0, 0));
      push_group(second);
      shown_seq(second, seq);
      sq_req_seq = seq;
      request_squash(SQ_SEQ, rng.range(1, 2));
      third = new();
      third.add(make_uop(CLASS_ALU, !home, 0, 1, 11, 1, 5, 0, 0, 0, 0));
      third.add(make_uop(CLASS_ALU, home, 0, 1, 12, 1, 13, 0, 0, 0, 0));
      third.add(make_uop(CLASS_ALU, home, 0, 1, 5, 1, 12, 0, 0, 0, 0));
      third.add(make_uop(CLASS_ALU, !home, 0, 1, 13, 1, 5, 0, 0, 0, 0));
      push_group(third);
      wait_fifo();
      cycles(rng.range(2, 8));
    end
    drain();

    // a copy dropped by a squash while its link was stalled
    for (int n = 0; n < 12; n++) begin
      home  = n % 2;
      first = new();
      first.add(make_uop(CLASS_ALU, home, 0, 1, 20, 1, 21, 0, 0, 0, 0));
      push_group(first);
      wait_fifo();
      cycles(8);
      copy_ready_pct[home] = 0;
      second = new();
      second.add(make_uop(CLASS_BRANCH, home, 1, 0, 0, 1, 21, 0, 0, 0, 0));
      second.add(make_uop(CLASS_ALU, !home, 0, 1, 22, 1, 20, 0, 0, 0, 0));
      push_group(second);
      shown_seq(second, seq);
      sq_req_seq = seq;
      request_squash(SQ_SEQ, n % 3 == 2 ? 2 : 1);
      cycles(4);
      copy_ready_pct[home] = 100;
      third = new();
      third.add(make_uop(CLASS_ALU, !home, 0, 1, 23, 1, 20, 0, 0, 0, 0));
      push_group(third);
      wait_fifo();
      cycles(10);
    end
    all_ready();

    // every register through a replay after a stale snapshot
    for (int order = 0; order < 2; order++)
      for (int round = 0; round < 2; round++)
        replay_round(round, order[0]);

    // a replay next to values whose copies are loaded
    for (int pass = 0; pass < 8; pass++)
      neighbour_pass(pass);

    // picks next to values whose copies are in place
    pick_neighbours();

    // every register copied before a checkpoint and by its kept lanes
    walk_register_file();
  endtask

  // ==========================================================================
  // held copies
  // ==========================================================================

  // Four cluster 0 micro-ops that write r(4k+1) to r(4k+4)
  function automatic ren_stim_group held_producers(int round, bit home = 0);
    ren_stim_group group;
    group = new();
    for (int l = 0; l < 4; l++)
      group.add(make_uop(CLASS_ALU, home, 0, 1, 5'(4 * round + 1 + l), 0, 0, 0, 0, 0, 0));
    return group;
  endfunction

  // Four micro-ops on the other cluster that read those registers, with a
  // branch in slot 4
  function automatic ren_stim_group held_consumers(int round, bit branch, bit home = 0);
    ren_stim_group group;
    group = new();
    for (int l = 0; l < 4; l++)
      group.add(make_uop(CLASS_STORE, !home, 0, 0, 0, 1, 5'(4 * round + 1 + l), 0, 0, 0, 0));
    if (branch)
      group.add(make_uop(CLASS_BRANCH, !home, 1, 0, 0, 0, 0, 0, 0, 0, 0));
    return group;
  endfunction

  // Squash after the branch in slot 4 once it has left, with the given keep
  task automatic squash_consumers(ren_stim_group group, int keep);
    int waited;
    waited = 0;
    while (group.seqs.size() < 5 && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (group.seqs.size() < 5) begin
      fail("consumer group never decoded");
      return;
    end
    sq_req_seq = group.seqs[4];
    request_squash(SQ_SEQ, keep);
    cycles(6);
  endtask

  // With disp0_ready low, 16 producers fill link 0 and 16 marked copies of
  // their values wait in cluster 0. A squash after the last consumer group
  // keeps its consumers, so their copies stay, and later readers of r13 to
  // r16 must find them. With keep 2 the copies of r15 and r16 are dropped
  // and must be sent again. The rounds after the first squash repeat it on
  // each new group of readers. Readers of r1 to r12 follow, whose copies
  // went out before the squashed group and must not be sent again. With
  // home 1 the producers are on cluster 1 and the readers on cluster 0.
  task automatic held_phase(int keep, int repeats, bit home = 0);
    ren_stim_group consumers;
    drain();
    clusters.clear_statistics();
    commit_on            = 0;
    ckfree_on            = 0;
    squash_pct           = 0;
    disp_ready_pct[home]  = 0;
    disp_ready_pct[!home] = 100;
    copy_ready_pct[0]    = 100;
    copy_ready_pct[1]    = 100;
    cycles(2);
    for (int round = 0; round < 4; round++) begin
      push_group(held_producers(round, home));
      consumers = held_consumers(round, 1, home);
      push_group(consumers);
    end
    squash_consumers(consumers, keep);
    for (int n = 0; n < repeats; n++) begin
      consumers = held_consumers(3, 1, home);
      push_group(consumers);
      squash_consumers(consumers, 5);
    end
    for (int round = 0; round < 3; round++)
      push_group(held_consumers(round, 0, home));
    push_group(held_consumers(3, 0, home));
    wait_fifo();
    cycles(30);
    $display("held copies: home %0d, keep %0d, %0d repeats, at most %0d marked copies waiting",
             home, keep, repeats, clusters.most_marked);
    if (clusters.most_marked != 16)
      fail($sformatf("held copies: %0d marked copies waited, expected exactly 16", clusters.most_marked));
    all_ready();
  endtask

  task automatic test_held_copies();
    held_phase(5, 0);
    held_phase(5, 6);
    held_phase(2, 0);
    held_phase(2, 6);
    held_phase(5, 0, 1);
    held_phase(2, 6, 1);
  endtask

  // ==========================================================================
  // limits
  // ==========================================================================

  // Whether the group of an epoch has a micro-op on a dispatch link
  function automatic bit group_renamed(int epoch);
    if (!model.epoch_group.exists(epoch))
      return 0;
    foreach (model.epoch_group[epoch].uops[l])
      if (model.epoch_group[epoch].uops[l].present_cycle >= 0)
        return 1;
    return 0;
  endfunction

  // Entries from the oldest whose groups have been renamed, in order
  function automatic int renamed_entries(int oldest);
    int count;
    count = 0;
    while (count <= CKPT_ENTRIES && group_renamed(oldest + count))
      count++;
    return count;
  endfunction

  task automatic test_limits();
    ren_stim_group group;
    int            seq;
    int            waited;
    int            oldest;
    bit   [4:0]    dst;
    bit   [4:0]    src0;
    bit   [4:0]    src1;
    bit            home;
    int            dispatch_pct;
    int            copy_pct;
    stim.random_mix();
    stim.cluster_max = 4;
    all_ready();
    commit_on  = 1;
    commit_pct = 100;
    ckfree_on  = 1;

    // every checkpoint entry in use
    stim.branch_pct = 100;
    stim.size_max   = 3;
    ckfree_on  = 0;
    traffic_on = 1;
    waited     = 0;
    while (model.allocated_entries() <= CKPT_ENTRIES && waited < 600) begin
      cycles(1);
      waited++;
    end
    if (model.allocated_entries() <= CKPT_ENTRIES)
      fail("the checkpoint entries never ran out");
    cycles(40);
    // Up to 64 entries can be allocated (the Anole-REN Interface, Section
    // 3.7). With no frees and every link ready, the group of the 64th entry
    // from the oldest has been renamed, and the group after it waits.
    oldest = model.freed_count + 1;
    if (!group_renamed(oldest + CKPT_ENTRIES - 1))
      fail($sformatf("with no frees only %0d checkpoint entries were allocated, expected %0d",
                     renamed_entries(oldest), CKPT_ENTRIES));
    if (group_renamed(oldest + CKPT_ENTRIES))
      fail($sformatf("a group with a branch was renamed while all %0d entries were allocated", CKPT_ENTRIES));
    ckfree_on = 1;
    cycles(100);

    // free queues run empty without commits
    stim.random_mix();
    stim.size_min    = 8;
    stim.cluster_max = 4;
    stim.branch_pct  = 0;
    commit_on = 0;
    cycles(200);
    commit_on = 1;
    cycles(150);
    drain();

    // groups of more than four micro-ops for one cluster
    for (int n = 0; n < 8; n++) begin
      group = new();
      for (int l = 0; l < 8; l++) begin
        dst  = 5'(rng.range(0, 31));
        src0 = 5'(rng.range(0, 31));
        src1 = 5'(rng.range(0, 31));
        group.add(make_uop(l == 2 || l == 6 ? CLASS_BRANCH : CLASS_ALU, n % 4 == 3 ? 1'(l % 2) : 1'(n % 2),
                           l == 2 || l == 6, l != 2 && l != 6, dst, 1, src0, 1, src1, 0, 0));
      end
      push_group(group);
      shown_seq(group, seq);
      if (n % 2 == 0) begin
        sq_req_seq = seq + 2;
        request_squash(SQ_SEQ, n % 4 == 0 ? 8 : 5);
      end
      cycles(12);
    end

    // keep 7 or 8 with a squash at the first bundle's branch while the
    // second bundle is still on its way, readies drawn at random
    for (int n = 0; n < 30; n++) begin
      group = new();
      for (int r = 1; r <= 4; r++)
        group.add(make_uop(CLASS_ALU, r > 2, 0, 1, 5'(r), 1, 5'(rng.range(8, 31)), 0, 0, 0, 0));
      push_group(group);
      wait_fifo();
      cycles(8);
      dispatch_pct = rng.range(20, 80);
      copy_pct     = rng.range(20, 80);
      set_readies(dispatch_pct, copy_pct);
      home  = rng.chance(50);
      group = new();
      group.add(make_uop(CLASS_BRANCH, !home, 1, 0, 0, 1, 5'(rng.range(1, 4)), 0, 0, 0, 0));
      for (int l = 1; l < 8; l++) begin
        dst  = 5'(rng.range(8, 31));
        src0 = 5'(rng.range(1, 4));
        group.add(make_uop(CLASS_ALU, l == 6 ? !home : home, 0, 1, dst, rng.chance(60), src0, 0, 0, 0, 0));
      end
      push_group(group);
      shown_seq(group, seq);
      sq_req_seq = seq;
      request_squash(SQ_SEQ, 7 + n % 2);
      cycles(rng.range(1, 4));
      all_ready();
      cycles(12);
    end

    // every register through many lives
    register_sweep();

    // releases of unused numbers, and registers mostly live
    unused_replay();
    occupancy_level(40, "");
    occupancy_level(12, "full_");

    stim.random_mix();
    squash_pct = 3;
    traffic_on = 1;
    set_readies(80, 80);
    cycles(500);
  endtask

  // ==========================================================================
  // Register sweep
  // ==========================================================================

  localparam int SWEEP_LIVES  = 16;
  localparam int SWEEP_ROUNDS = 24;
  localparam int SWEEP_PATIENCE = 300;

  function automatic bit allocates(logic [71:0] uop);
    bit [3:0] op_class;
    op_class = uop[D_CLASS +: 4];
    if (!uop[D_DST_V] || op_class == CLASS_MOVZ)
      return 0;
    if (op_class == CLASS_XOR || op_class == CLASS_SUB)
      return !(uop[D_SRC0_V] && uop[D_SRC1_V] && uop[D_SRC0 +: 5] == uop[D_SRC1 +: 5]);
    return 1;
  endfunction

  // Free registers less those that groups not yet renamed may take
  function automatic int available(bit cluster);
    int need;
    need = 0;
    foreach (model.pending[n])
      if (model.pending[n].cluster == cluster && model.pending[n].dst_v && !model.pending[n].is_zero_idiom())
        need++;
    if (shown != null)
      foreach (shown.lanes[l])
        if (shown.lanes[l][D_CLUSTER] == cluster && allocates(shown.lanes[l]))
          need++;
    foreach (dec_fifo[g])
      foreach (dec_fifo[g].lanes[l])
        if (dec_fifo[g].lanes[l][D_CLUSTER] == cluster && allocates(dec_fifo[g].lanes[l]))
          need++;
    return model.free_registers(cluster) - need;
  endfunction

  function automatic ren_stim_group rotated(logic [71:0] ops [8], int rotation);
    ren_stim_group group;
    group = new();
    for (int l = 0; l < 8; l++)
      group.add(ops[(l + rotation) % 8]);
    return group;
  endfunction

  // Plant number n writes bank n % 4 (architectural registers 8b to 8b+7):
  // four values on its cluster, then four moves on the other cluster. Most
  // rounds move each value of plant n - 2 once. Every fourth round piles seven
  // moves onto the first value of the pair before, so that its count reaches
  // 8 and the later overwrites release it on several ports in one cycle.
  function automatic ren_stim_group plant_group(int plant, int round, bit cluster);
    logic [71:0] ops [8];
    bit   [4:0]  bank;
    bit   [4:0]  source;
    bank = 5'(8 * (plant % 4));
    for (int i = 0; i < 4; i++)
      ops[i] = make_uop(CLASS_ALU, cluster, 0, 1, bank + 5'(i), 0, 0, 0, 0, 0, 0);
    for (int i = 0; i < 4; i++) begin
      if (round % 4 != 1)
        source = 5'(8 * ((plant + 2) % 4) + i);
      else if (plant % 2 == 0 || i < 3)
        source = 5'(8 * ((plant + 6 - plant % 2) % 4));
      else
        source = 5'(8 * ((plant + 2) % 4));
      ops[4 + i] = make_uop(CLASS_MOV, !cluster, 0, 1, bank + 5'(4 + i), 1, source, 0, 0, 0, 0);
    end
    return rotated(ops, plant + 3 * round);
  endfunction

  // Eight stores on the other cluster read the values of a pair of plants in
  // two bundles. The first bundle needs four copies and takes two cycles, so
  // the second bundle finds the first copies in the replica masks and must
  // not send them again.
  function automatic ren_stim_group consume_group(int plant, int round, bit cluster);
    ren_stim_group group;
    bit   [4:0]    first;
    bit   [4:0]    second;
    first  = 5'(8 * (plant % 4));
    second = 5'(8 * ((plant + 1) % 4));
    group  = new();
    for (int l = 0; l < 4; l++)
      group.add(make_uop(CLASS_STORE, cluster, 0, 0, 0, 1, first + 5'((l + round) % 4), 1, first + 5'((l + round + 1) % 4), 0, 0));
    for (int l = 0; l < 4; l++)
      group.add(make_uop(CLASS_STORE, cluster, 0, 0, 0, 1, first + 5'((l + round) % 4), 1, second + 5'(l), 0, 0));
    return group;
  endfunction

  // Values only, as many as each cluster still has
  function automatic ren_stim_group top_off_group(int free0, int free1, ref int next_dst, ref bit [31:0] last);
    ren_stim_group group;
    group = new();
    for (int c = 0; c < 2; c++)
      for (int n = 0; n < (c == 0 ? free0 : free1) && n < 4; n++) begin
        group.add(make_uop(CLASS_ALU, c[0], 0, 1, 5'(8 * (next_dst % 4) + 4 + next_dst / 4 % 4), 0, 0, 0, 0, 0, 0));
        last[8 * (next_dst % 4) + 4 + next_dst / 4 % 4] = 1;
        next_dst++;
      end
    return group;
  endfunction

  // The values of the last two plants and of the top-off would otherwise never
  // be moved, and the pickers hand them out in the same order every round.
  // They are moved twice once every register is live. The moves need no
  // register, because each source has a count of 1 or 2.
  task automatic alias_last(bit [31:0] last);
    ren_stim_group group;
    bit   [4:0]    sources [$];
    bit   [4:0]    spare [$];
    int            moved;
    int            written;
    written = 0;
    for (int r = 0; r < 32; r++)
      if (last[r])
        sources.push_back(5'(r));
      else
        spare.push_back(5'(r));
    for (int pass = 0; pass < 2; pass++) begin
      moved = 0;
      while (moved < sources.size() && spare.size() != 0) begin
        group = new();
        for (int n = 0; n < 4 && moved < sources.size(); n++) begin
          group.add(make_uop(CLASS_MOV, model.map_preg[sources[moved]][8], 0, 1, spare[written % spare.size()], 1, sources[moved], 0, 0, 0, 0));
          moved++;
          written++;
        end
        push_group(group);
        wait_fifo();
      end
    end
  endtask

  // Without commits, takes every register of both clusters
  task automatic sweep_fill(int round);
    bit  [31:0] last;
    int  plant;
    int  pair;
    int  next_dst;
    int  idle;
    bit  topping;
    int  free0;
    int  free1;
    plant    = 0;
    pair     = 0;
    next_dst = 0;
    idle     = 0;
    topping  = 0;
    last     = 0;
    commit_on = 0;
    forever begin
      cycles(1);
      if (dec_fifo.size() != 0)
        continue;
      free0 = available(0);
      free1 = available(1);
      if (!topping && (free0 < 8 || free1 < 8)) begin
        topping = 1;
        for (int i = 0; i < 4; i++) begin
          last[8 * ((plant + 3) % 4) + i] = plant >= 1;
          last[8 * ((plant + 2) % 4) + i] = plant >= 2;
        end
      end
      if (!topping) begin
        push_group(plant_group(plant, round, pair % 2 == 1));
        push_group(plant_group(plant + 1, round, pair % 2 == 1));
        push_group(consume_group(plant, round, pair % 2 == 0));
        plant += 2;
        pair++;
        idle = 0;
      end else if (free0 > 0 || free1 > 0) begin
        push_group(top_off_group(free0 > 0 ? free0 : 0, free1 > 0 ? free1 : 0, next_dst, last));
        idle = 0;
      end else if (shown == null && model.pending.size() == 0 && model.free_registers(0) == 0 && model.free_registers(1) == 0) begin
        alias_last(last);
        break;
      end else if (++idle > SWEEP_PATIENCE) begin
        fail($sformatf("sweep round %0d stopped with %0d and %0d registers free", round, model.free_registers(0), model.free_registers(1)));
        break;
      end
    end
  endtask

  task automatic register_sweep();
    ren_stim_group probe;
    int            start;
    int            round;
    drain();
    all_ready();
    squash_pct = 0;
    free_watch = 1;
    burst_max   = 0;
    burst_ports = 0;
    start       = cyc;
    for (round = 0; round < SWEEP_ROUNDS && (round < 2 || model.fewest_acquisitions() < SWEEP_LIVES); round++) begin
      sweep_fill(round);

      // one more register of each cluster must wait for a commit
      probe = new();
      probe.add(make_uop(CLASS_ALU, 0, 0, 1, 5'(round), 0, 0, 0, 0, 0, 0));
      probe.add(make_uop(CLASS_ALU, 1, 0, 1, 5'(round + 1), 0, 0, 0, 0, 0, 0));
      push_group(probe);
      cycles(40);
      foreach (probe.seqs[l])
        if (model.by_seq.exists(probe.seqs[l]) && model.by_seq[probe.seqs[l]].present_cycle >= 0)
          fail($sformatf("seq %0d renamed while every register of its cluster was live", probe.seqs[l]));

      // every register free for the next round
      for (int g = 0; g < 4; g++) begin
        probe = new();
        for (int l = 0; l < 8; l++)
          probe.add(make_uop(CLASS_MOVZ, l[0], 0, 1, 5'(8 * g + l), 0, 0, 0, 0, 0, 0));
        push_group(probe);
      end
      drain();
      $display("sweep round %0d: cycle %0d, fewest acquisitions %0d, largest count %0d", round, cyc,
               model.fewest_acquisitions(), model.max_count);
    end
    free_watch = 0;
    if (model.fewest_acquisitions() < SWEEP_LIVES)
      fail($sformatf("a register was acquired only %0d times in the sweep", model.fewest_acquisitions()));
    $display("FIGURE sweep_rounds %0d", round);
    $display("FIGURE sweep_cycles %0d", cyc - start);
    $display("FIGURE longest_free_wait %0d", wait_max);
    $display("FIGURE release_burst %0d", burst_max);
    $display("sweep release ports used %b", burst_ports);
  endtask

  // ==========================================================================
  // Unused numbers and occupancy
  // ==========================================================================

  // The same stretch of traffic twice from a core reset, the second time with
  // unused numbers in idle commit slots. The outputs must match cycle for
  // cycle, as the block ignores those releases. Commits are withheld while
  // more than 12 registers of each cluster are free, so that the registers
  // next to the unused numbers are in use.
  task automatic unused_replay();
    bit [31:0] bench_state;
    bit [31:0] stim_state;
    bit [31:0] cluster_state;
    int        seq_start;
    drain();
    stim.random_mix();
    set_readies(85, 85);
    commit_on  = 1;
    commit_pct = 80;
    ckfree_on  = 1;
    squash_pct = 3;
    free_target      = 12;
    unused_sent      = 0;
    trace_mismatches = 0;
    trace_words.delete();
    for (int pass = 0; pass < 2; pass++) begin
      traffic_on = 0;
      core_reset(2);
      if (pass == 0) begin
        bench_state   = rng.state;
        stim_state    = stim.rng.state;
        cluster_state = clusters.rng.state;
        seq_start     = next_seq;
      end else begin
        rng.state          = bench_state;
        stim.rng.state     = stim_state;
        clusters.rng.state = cluster_state;
        next_seq           = seq_start;
      end
      sq_last_cycle = -100;
      trace_index   = 0;
      trace_record  = pass == 0;
      trace_compare = pass == 1;
      unused_pct    = pass == 1 ? 40 : 0;
      traffic_on    = 1;
      cycles(800);
      trace_record  = 0;
      trace_compare = 0;
      unused_pct    = 0;
    end
    free_target = -1;
    $display("unused numbers: %0d releases, outputs of %0d cycles compared, %0d differ", unused_sent,
             trace_words.size(), trace_mismatches);
    if (unused_sent == 0)
      fail("no release of an unused number was sent");
    drain();
  endtask

  // Commits are withheld while both clusters have more than a set number of
  // registers free, so that most registers stay live. Each level reports
  // the cycles that groups wait for free registers, from the gaps between
  // the first presentations of consecutive groups with every link ready.
  task automatic occupancy_level(int free_left, string prefix);
    logic [31:0] stall_free;
    real         mean;
    drain();
    stim.workload();
    stim.branch_pct = 0;
    all_ready();
    commit_on   = 1;
    commit_pct  = 100;
    free_target = free_left;
    traffic_on  = 1;
    cycles(400);
    expect_write(ADDR_CLEAR, 1, 0);
    gap_last_gid      = -1;
    gap_groups        = 0;
    gap_sum           = 0;
    gap_max           = 0;
    occupancy_sum     = 0;
    occupancy_samples = 0;
    gap_watch         = 1;
    free_watch        = 1;
    cycles(1500);
    gap_watch  = 0;
    free_watch = 0;
    read_counter(EV_STALL_FREE, stall_free);
    traffic_on  = 0;
    free_target = -1;
    drain();
    mean = gap_groups ? real'(gap_sum) / real'(gap_groups) : 0.0;
    $display("occupancy with %0d registers left free: %0d groups, STALLFREE %0d over the window and the reads", free_left,
             gap_groups, stall_free);
    $display("FIGURE %soccupancy_registers %0.1f", prefix,
             real'(occupancy_sum) / real'(2 * (occupancy_samples ? occupancy_samples : 1)));
    $display("FIGURE %sfree_wait_mean_cycles %0.3f", prefix, mean);
    $display("FIGURE %sfree_wait_worst_cycles %0d", prefix, gap_max);
    if (gap_groups < 100)
      fail($sformatf("only %0d groups renamed with %0d registers left free", gap_groups, free_left));
  endtask

  // ==========================================================================
  // reset_core
  // ==========================================================================

  // Drops rst_n 0.3 ns after a clk edge from which every valid and ready is
  // high, so that without the gates at the pins every link would transfer at
  // the next edge
  task automatic port_reset(int length);
    int waited;
    bit found;
    stim.random_mix();
    stim.cross_pct = 90;
    set_readies(65, 65);
    traffic_on = 1;
    waited     = 0;
    found      = 0;
    while (!found && waited < 4000) begin
      @(posedge clk);
      #0.3;
      found = dec_ready === 1'b1 && dec_valid != 0 && disp0_valid != 0 && disp0_ready === 1'b1
              && disp1_valid != 0 && disp1_ready === 1'b1 && copy0_valid != 0 && copy0_ready === 1'b1
              && copy1_valid != 0 && copy1_ready === 1'b1;
      waited++;
    end
    if (!found) begin
      fail("every valid and ready were never high together before a core reset");
      return;
    end
    rst_n = 0;
    #0.01;
    if (dec_ready !== 1'b0 || disp0_valid !== 0 || disp1_valid !== 0 || copy0_valid !== 0 || copy1_valid !== 0)
      fail("dec_ready or a dispatch or copy valid is still high 10 ps after rst_n fell");
    $display("core reset of %0d cycles from cycle %0d with every valid and ready high", length, cyc);
    repeat (length) @(posedge clk);
    #0.3;
    rst_n = 1;
    cycles(rng.range(40, 80));
  endtask

  task automatic test_reset_core();
    logic [31:0] rdata;
    bit          error;
    stim.random_mix();
    set_readies(80, 80);
    commit_on  = 1;
    commit_pct = 70;
    ckfree_on  = 1;
    squash_pct = 2;
    traffic_on = 1;
    junk_on    = 1;
    expect_write(ADDR_CTRL, 32'h5, 0);
    cycles(300);

    // a long reset, with APB reads while it is asserted
    @(negedge clk);
    rst_n = 0;
    repeat (3) @(posedge pclk);
    expect_read(ADDR_STATUS, 1, 0);
    expect_read(ADDR_COUNTER, 0, 1);
    expect_write(ADDR_CLEAR, 1, 1);
    @(negedge clk);
    rst_n = 1;
    repeat (3) @(posedge pclk);
    expect_read(ADDR_STATUS, 0, 0);
    expect_read(ADDR_CTRL, 5, 0);
    cycles(200);

    // minimum length, alone
    for (int n = 0; n < 3; n++) begin
      core_reset(2);
      cycles(rng.range(60, 150));
    end
    expect_read(ADDR_CTRL, 5, 0);

    // minimum length, together with the APB reset
    @(negedge clk);
    rst_n = 0;
    @(posedge pclk);
    #1;
    presetn = 0;
    model.ctrl_write(cyc, cyc + 100000, ctrl_shadow, 3'b111);
    @(negedge clk);
    @(negedge clk);
    rst_n = 1;
    repeat (2) @(posedge pclk);
    #1;
    presetn = 1;
    model.ctrl_events[model.ctrl_events.size() - 1].end_cycle = cyc;
    ctrl_shadow = 3'b111;
    cycles(100);
    expect_read(ADDR_CTRL, 7, 0);
    junk_on = 0;
    cycles(100);

    // resets at the pins, long and of the minimum length
    for (int n = 0; n < 6; n++)
      port_reset(n % 2 ? 2 : 7);

    // test mode bypasses the reset synchronizer
    drain();
    @(negedge clk);
    scan_mode = 1;
    cycles(4);
    core_reset(3);
    cycles(12);
    scan_mode = 0;
    cycles(4);
    stim.random_mix();
    traffic_on = 1;
    cycles(200);
  endtask

  // ==========================================================================
  // reset_apb
  // ==========================================================================

  task automatic apb_reset_pulse();
    @(posedge pclk);
    #1;
    presetn = 0;
    model.ctrl_write(cyc, cyc + 100000, ctrl_shadow, 3'b111);
    repeat (2) @(posedge pclk);
    #1;
    presetn = 1;
    model.ctrl_events[model.ctrl_events.size() - 1].end_cycle = cyc;
    ctrl_shadow = 3'b111;
  endtask

  task automatic test_reset_apb();
    logic [31:0] rdata;
    bit          error;
    int          waits;
    bit          aborted;
    stim.random_mix();
    set_readies(85, 85);
    commit_on  = 1;
    commit_pct = 70;
    ckfree_on  = 1;
    squash_pct = 2;
    traffic_on = 1;
    cycles(100);

    for (int n = 0; n < 4; n++) begin
      // enables off, then an APB reset in mid-traffic
      expect_write(ADDR_CTRL, 32'h0, 0);
      cycles(rng.range(40, 120));
      apb_reset_pulse();
      expect_read(ADDR_CTRL, 7, 0);
      cycles(rng.range(40, 120));
    end

    // an APB reset in the middle of counter reads and CLEAR writes
    for (int n = 0; n < 4; n++) begin
      expect_write(ADDR_CTRL, 32'h4, 0);
      fork
        apb_access(n % 2, n % 2 ? ADDR_CLEAR : ADDR_COUNTER, 1, rdata, error, waits, aborted);
        begin
          repeat (n % 2 + 1) @(posedge pclk);
          apb_reset_pulse();
        end
      join
      if (!aborted)
        fail("the transfer under way ended although the APB reset came first");
      expect_read(ADDR_CTRL, 7, 0);
      cycles(rng.range(40, 80));
    end

    test_clear_reset();
  endtask

  // Nothing answers while the APB reset is asserted
  always @(posedge pclk)
    if (presetn_seen_low && presetn === 1'b0 && apb_pready === 1'b1)
      fail("apb_pready is 1 during the APB reset");

  always @(posedge pclk)
    presetn_seen_low <= presetn === 1'b0;

  // ==========================================================================
  // apb
  // ==========================================================================

  function automatic logic [11:0] counter_addr(int index);
    return ADDR_COUNTER + 12'(4 * index);
  endfunction

  task automatic read_counter(int index, output logic [31:0] value);
    bit error;
    apb_read(counter_addr(index), value, error);
    if (error)
      fail($sformatf("read of counter %0d ends with pslverr", index));
  endtask

  task automatic clear_counters();
    expect_write(ADDR_CLEAR, 1, 0);
    model.clear_statistics();
    stall_any = 0;
    stall_sum = 0;
    dec_log.delete();
  endtask

  // One micro-op held on a dispatch link, alone in its output register or
  // with three more behind it, for a known number of cycles
  task automatic stall_counter();
    logic [31:0] value;
    int          held;
    int          waited;
    bit          link;
    drain();
    for (int n = 0; n < 4; n++) begin
      link = n[0];
      held = 17 + 6 * n;
      clear_counters();
      hold_link_cycles[link] = held;
      for (int m = 0; m < (n < 2 ? 1 : 4); m++)
        push_group(single(idle_uop(link)));
      waited = 0;
      while (hold_link_cycles[link] != 0 && waited < 500) begin
        cycles(1);
        waited++;
      end
      if (hold_link_cycles[link] != 0)
        fail($sformatf("disp%0d never presented the held micro-op", link));
      drain();
      read_counter(EV_STALL_LINK, value);
      $display("STALLLINK %0d after disp%0d was held %0d cycles", value, link, held);
      if (value != held)
        fail($sformatf("STALLLINK %0d after disp%0d was held %0d cycles", value, link, held));
    end
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] prior;
    bit          error;
    int          waits;
    bit          aborted;
    int          handshake;
    int          lower;
    int          upper;
    int          clear_begin;
    int          clear_end;
    logic [11:0] bad [8];
    int          dispatch_pct;
    int          copy_pct;

    // every register, and the errors
    expect_read(ADDR_CTRL, 7, 0);
    for (int v = 0; v < 8; v++) begin
      expect_write(ADDR_CTRL, 32'hffff_fff8 | v, 0);
      expect_read(ADDR_CTRL, v, 0);
    end
    expect_write(ADDR_CTRL, 7, 0);
    expect_read(ADDR_STATUS, 0, 0);
    expect_write(ADDR_STATUS, 1, 1);
    expect_write(ADDR_CLEAR, 1, 0);
    for (int c = 0; c < EVENTS; c++) begin
      expect_read(counter_addr(c), 0, 0);
      expect_write(counter_addr(c), 32'h1234, 1);
    end
    bad = '{12'h00c, 12'h030, 12'h034, 12'h0fc, 12'h800, 12'hffc, 12'h001, 12'h012};
    foreach (bad[b]) begin
      expect_read(bad[b], 0, 1);
      expect_write(bad[b], 0, 1);
    end

    // counters against the bench's own counts
    stim.workload();
    commit_on  = 1;
    commit_pct = 100;
    ckfree_on  = 1;
    clear_counters();
    count_link = 1;
    traffic_on = 1;
    for (int phase = 0; phase < 4; phase++) begin
      dispatch_pct = rng.range(50, 100);
      copy_pct     = rng.range(50, 100);
      set_readies(dispatch_pct, copy_pct);
      cycles(100);
    end
    drain();
    count_link = 0;
    read_counter(EV_UOPS, value);
    if (value != model.renamed_uops)
      fail($sformatf("UOPS %0d, bench counted %0d", value, model.renamed_uops));
    read_counter(EV_MOVES, value);
    if (value != model.aliased_moves)
      fail($sformatf("MOVES %0d, bench counted %0d", value, model.aliased_moves));
    read_counter(EV_ZEROS, value);
    if (value != model.zero_idioms)
      fail($sformatf("ZEROS %0d, bench counted %0d", value, model.zero_idioms));
    read_counter(EV_COPIES, value);
    if (value != model.copies_sent)
      fail($sformatf("COPIES %0d, bench counted %0d", value, model.copies_sent));
    read_counter(EV_SQUASHES, value);
    if (value != 0)
      fail($sformatf("SQUASHES %0d without a squash", value));
    read_counter(EV_STALL_FREE, value);
    if (value != 0)
      fail($sformatf("STALLFREE %0d with registers always free", value));
    read_counter(EV_STALL_CKPT, value);
    if (value != 0)
      fail($sformatf("STALLCKPT %0d with entries always free", value));
    read_counter(EV_STALL_LINK, value);
    $display("STALLLINK %0d, cycles with a link stalled %0d, link-cycles %0d", value, stall_any, stall_sum);
    if (value != stall_any && value != stall_sum)
      fail($sformatf("STALLLINK %0d, bench counted %0d cycles or %0d link-cycles", value, stall_any, stall_sum));

    // squashes
    stim.random_mix();
    clear_counters();
    squash_pct = 4;
    commit_pct = 50;
    set_readies(80, 80);
    traffic_on = 1;
    cycles(400);
    drain();
    read_counter(EV_SQUASHES, value);
    if (value != model.squashes_taken)
      fail($sformatf("SQUASHES %0d, bench counted %0d", value, model.squashes_taken));

    // waits for a checkpoint and for free registers
    clear_counters();
    stim.branch_pct = 100;
    stim.size_max   = 2;
    ckfree_on  = 0;
    traffic_on = 1;
    cycles(150);
    ckfree_on = 1;
    drain();
    read_counter(EV_STALL_CKPT, value);
    if (value == 0 || value > 150)
      fail($sformatf("STALLCKPT %0d after a wait for a checkpoint", value));
    clear_counters();
    stim.workload();
    stim.branch_pct = 0;
    commit_on  = 0;
    traffic_on = 1;
    cycles(150);
    commit_on = 1;
    drain();
    read_counter(EV_STALL_FREE, value);
    if (value == 0 || value > 150)
      fail($sformatf("STALLFREE %0d after a wait for registers", value));

    // counting off
    expect_write(ADDR_CTRL, 3, 0);
    clear_counters();
    stim.random_mix();
    traffic_on = 1;
    cycles(120);
    drain();
    for (int c = 0; c < EVENTS; c++)
      expect_read(counter_addr(c), 0, 0);
    expect_write(ADDR_CTRL, 7, 0);
    cycles(8);

    // CLEAR meeting increments at full rate
    stim.workload();
    all_ready();
    traffic_on = 1;
    log_decode = 1;
    cycles(60);
    clear_begin = cyc;
    expect_write(ADDR_CLEAR, 1, 0);
    clear_end = cyc;
    cycles(40);
    drain();
    log_decode = 0;
    lower = 0;
    upper = 0;
    foreach (dec_log[n]) begin
      if (dec_log[n].cycle >= clear_end)
        lower += dec_log[n].size;
      if (dec_log[n].cycle >= clear_begin - 8)
        upper += dec_log[n].size;
    end
    read_counter(EV_UOPS, value);
    if (value < lower || value > upper)
      fail($sformatf("UOPS %0d after a CLEAR in traffic, expected %0d to %0d", value, lower, upper));

    // a dispatch link held for a known number of cycles
    stall_counter();

    // a core reset in each pclk cycle of a counter read
    core_reset(2);
    wait_ready();
    stim.workload();
    traffic_on = 1;
    cycles(40);
    drain();
    apb_access(0, counter_addr(EV_UOPS), 0, value, error, waits, aborted);
    handshake = waits + 2;
    for (int edge_index = 0; edge_index <= handshake; edge_index++) begin
      traffic_on = 1;
      cycles(30);
      drain();
      prior = model.renamed_uops;
      fork
        apb_access(0, counter_addr(EV_UOPS), 0, value, error, waits, aborted);
        begin
          repeat (edge_index + 1) @(posedge pclk);
          #1.3;
          rst_n = 0;
          repeat (4) @(negedge clk);
          rst_n = 1;
        end
      join
      if (!error && value != prior)
        fail($sformatf("counter read overlapping a core reset at edge %0d gives %0d with OKAY, before the reset %0d",
                       edge_index, value, prior));
      $display("core reset at handshake edge %0d: %s %0d", edge_index, error ? "pslverr" : "okay", value);
      wait_ready();
      cycles(4);
    end

    test_status_read();
  endtask

  // ==========================================================================
  // status_read
  // ==========================================================================

  // Read data may change only at a rising pclk edge
  realtime pclk_rose_at;

  always @(posedge pclk)
    pclk_rose_at = $realtime;

  always @(apb_prdata)
    if ($realtime > 0 && $realtime != pclk_rose_at)
      fail($sformatf("apb_prdata changes to %h at %0.3f ns, between pclk edges", apb_prdata, $realtime));

  // STATUS stays on apb_prdata after a STATUS read while the bus is idle
  task automatic status_edges(logic wanted, output int edges);
    edges = 0;
    while (apb_prdata[0] !== wanted && edges < 10) begin
      @(posedge pclk);
      #0.1;
      edges++;
    end
  endtask

  // rst_n falls just before or after the pclk edge that ends a STATUS read,
  // or between edges, and rises at several points of a pclk cycle
  task automatic test_status_read();
    logic [31:0] rdata;
    bit          error;
    int          waits;
    bit          aborted;
    int          rise;
    int          fall;
    real         fall_offset [5] = '{-0.02, 0.02, -0.3, 0.3, -4.6};
    real         rise_delay [5]  = '{1.0, 9.5, 5.0, 8.8, 3.3};

    // STATUS clears after the reset that starts the run
    drain();
    repeat (6) @(posedge pclk);
    expect_read(ADDR_STATUS, 0, 0);

    foreach (fall_offset[n]) begin
      fork
        apb_access(0, ADDR_STATUS, 0, rdata, error, waits, aborted);
        begin
          repeat (2) @(posedge pclk);
          #(10.0 + fall_offset[n]);
          rst_n = 0;
          #0.01;
          if (apb_prdata[0] !== 1'b0)
            fail("STATUS[0] follows rst_n before a pclk edge");
          status_edges(1, rise);
        end
      join
      if (error || rdata !== 32'd0)
        fail($sformatf("STATUS read with rst_n falling %0.2f ns from its last edge gives %h, pslverr %0d",
                       fall_offset[n], rdata, error));
      if (rise != 2)
        fail($sformatf("STATUS[0] rises %0d pclk edges after rst_n falls, expected 2", rise));

      @(posedge pclk);
      #(rise_delay[n]);
      rst_n = 1;
      status_edges(0, fall);
      if (fall != 4 && fall != 5)
        fail($sformatf("STATUS[0] falls %0d pclk edges after rst_n rises, expected 4 or 5", fall));
      $display("rst_n falling %0.2f ns from the read's last edge: STATUS[0] rises at pclk edge %0d, falls at edge %0d after rst_n rises",
               fall_offset[n], rise, fall);

      wait_ready();
      cycles(20);
      expect_read(ADDR_STATUS, 0, 0);
    end
  endtask

  // ==========================================================================
  // clear_reset
  // ==========================================================================

  // The time is taken into a real first, because a cast of $realtime itself
  // drops the fraction in Verilator
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint modulo(longint value, longint divisor);
    longint remainder;
    remainder = value % divisor;
    return remainder < 0 ? remainder + divisor : remainder;
  endfunction

  // With a 4 ns clk, one stretched high phase moves the rising clk edges to
  // offset ns after the rising pclk edge returned in base
  task automatic align_clk(real offset, output longint base);
    longint offset_ps;
    longint fall_ps;
    longint high_ps;
    offset_ps = longint'(offset * 1000.0);
    @(posedge pclk);
    base = now_ps();
    @(negedge clk);
    fall_ps = now_ps();
    #0.5;
    high_ps = 1000 + modulo(base + offset_ps - fall_ps - 5000, 4000);
    period_ns = 2.0 * real'(high_ps) / 1000.0;
    @(posedge clk);
    #0.5;
    period_ns = 4.0;
    @(posedge clk);
    if (modulo(now_ps() - base - offset_ps, 4000) != 0)
      fail($sformatf("clk edge at %0d ps is not %0d ps after a pclk edge", now_ps(), offset_ps));
  endtask

  // A CLEAR write cut short by an APB reset 1 ns after the pclk edge that
  // raises the request, with the core's capture edge before, at or after the
  // pclk edge that takes the reset
  task automatic test_clear_reset();
    logic [31:0] rdata;
    bit          error;
    int          waits;
    bit          aborted;
    real         rated;
    longint      base;
    logic [31:0] prior [EVENTS];
    logic [31:0] later [EVENTS];
    bit          unchanged;
    bit          zeroed;
    bit          counting;
    string       outcome;
    real         clk_offset [4] = '{2.0, 1.0, 3.0, 0.5};

    stim.workload();
    commit_on  = 1;
    commit_pct = 100;
    ckfree_on  = 1;
    rated      = period_ns;
    period_ns  = 4.0;
    cycles(4);

    foreach (clk_offset[n]) begin
      traffic_on = 1;
      cycles(60);
      drain();
      for (int c = 0; c < EVENTS; c++)
        read_counter(c, prior[c]);

      align_clk(clk_offset[n], base);
      @(posedge pclk);
      while (modulo(now_ps() - base, 20000) != 10000)
        @(posedge pclk);
      fork
        apb_access(1, ADDR_CLEAR, 1, rdata, error, waits, aborted);
        begin
          repeat (2) @(posedge pclk);
          apb_reset_pulse();
        end
      join
      if (!aborted)
        fail("the CLEAR write ended although the APB reset came first");
      expect_read(ADDR_CTRL, 7, 0);
      cycles(10);

      unchanged = 1;
      zeroed    = 1;
      counting  = 0;
      for (int c = 0; c < EVENTS; c++) begin
        read_counter(c, later[c]);
        unchanged = unchanged && later[c] == prior[c];
        zeroed    = zeroed && later[c] == 0;
        counting  = counting || prior[c] != 0;
      end
      if (!counting)
        fail("no counter had counted before the CLEAR");
      else if (!unchanged && !zeroed)
        fail($sformatf("a CLEAR cut short by an APB reset leaves UOPS %0d of %0d, MOVES %0d of %0d",
                       later[EV_UOPS], prior[EV_UOPS], later[EV_MOVES], prior[EV_MOVES]));
      outcome = zeroed ? "every counter cleared" : unchanged ? "no counter cleared" : "counters partly cleared";
      $display("CLEAR cut short by an APB reset, clk edges %0.1f ns after the request's pclk edge: %s", clk_offset[n], outcome);
    end

    // With clk slower than pclk the core can still see the cut request when
    // the next counter read begins, just after the APB reset. That read must
    // wait for the handshake to return to zero.
    period_ns = 40.0;
    cycles(4);
    for (int n = 0; n < 9; n++) begin
      traffic_on = 1;
      cycles(20);
      drain();

      // UOPS is read last, so that a read which returned the hold register
      // left from before the reset would give its count
      for (int c = EVENTS - 1; c >= 0; c--)
        read_counter(c, prior[c]);
      fork
        apb_access(1, ADDR_CLEAR, 1, rdata, error, waits, aborted);
        begin
          repeat (2 + n) @(posedge pclk);
          apb_reset_pulse();
        end
      join
      if (!aborted)
        fail("the CLEAR write ended although the APB reset came first");
      for (int c = EVENTS - 1; c >= 0; c--)
        read_counter(c, later[c]);
      unchanged = 1;
      zeroed    = 1;
      for (int c = 0; c < EVENTS; c++) begin
        unchanged = unchanged && later[c] == prior[c];
        zeroed    = zeroed && later[c] == 0;
      end
      if (!unchanged && !zeroed)
        fail($sformatf("a CLEAR cut short by an APB reset at a 40 ns clk leaves UOPS %0d of %0d",
                       later[EV_UOPS], prior[EV_UOPS]));
      outcome = zeroed ? "every counter cleared" : unchanged ? "no counter cleared" : "counters partly cleared";
      $display("CLEAR cut short by an APB reset %0d pclk edges in, 40 ns clk: %s", 2 + n, outcome);
      expect_read(ADDR_CTRL, 7, 0);
    end

    period_ns = rated;
    cycles(4);
  endtask

  // ==========================================================================
  // restart_chain
  // ==========================================================================

  // Eight micro-ops, four a cluster. Lane writer is a branch that writes r20,
  // every other branch reads r0 and writes nothing, and every other lane
  // writes r(8 + lane).
  function automatic ren_stim_group restart_group(bit [7:0] branches, int writer);
    ren_stim_group group;
    group = new();
    for (int l = 0; l < 8; l++) begin
      if (l == writer)
        group.add(make_uop(CLASS_BRANCH, l[0], 1, 1, 5'd20, 1, 0, 0, 0, 0, 0));
      else if (branches[l])
        group.add(make_uop(CLASS_BRANCH, l[0], 1, 0, 0, 1, 0, 0, 0, 0, 0));
      else
        group.add(make_uop(CLASS_ALU, l[0], 0, 1, 5'(8 + l), 0, 0, 0, 0, 0, 0));
    end
    return group;
  endfunction

  function automatic ren_group group_by_seq(int seq);
    if (!model.by_seq.exists(seq))
      return null;
    return model.groups[model.by_seq[seq].gid];
  endfunction

  task automatic chain_squash(int shape, ren_group group, int keep, int gap);
    explicit_squash(group, keep);
    cycles(1);
    if (!sq_last_taken)
      fail($sformatf("restart shape %0d: squash at entry %0d keep %0d not taken", shape, model.entry_of(group.epoch), keep));
    cycles(gap);
  endtask

  // Group g takes entry e with branches at lanes 1, 2 and 4, and lane 4
  // writes r20. Group h takes e + 1 with branches at lanes 3 and 4, and group
  // i takes e + 2 with branches at lanes 0 and 6. Each shape is a chain of
  // squashes that ends at g with lane 4 discarded, so r20 must map as before
  // g (zero after the core reset).
  //   0: h keep 4, g keep 3, one cycle of gap, g keep 2
  //   1: i keep 7, g keep 3, one cycle of gap, g keep 2
  //   2: g keep 5, g keep 3, one cycle of gap, g keep 2
  //   3: h keep 4, g keep 3, three cycles of gap, then g keep 5 after the
  //      restore, which must replay only the slots that g keep 3 kept
  task automatic restart_shape(int shape);
    ren_stim_group pushed [3];
    ren_group      point [3];
    ren_stim_group reader;
    ren_uop        uop;

    drain();
    core_reset(2);
    wait_ready();
    cycles(4);
    all_ready();
    commit_on = 0;

    pushed[0] = restart_group(8'b0001_0110, 4);
    pushed[1] = restart_group(8'b0001_1000, -1);
    pushed[2] = restart_group(8'b0100_0001, -1);
    foreach (pushed[n])
      push_group(pushed[n]);
    wait_renamed();
    cycles(4);
    foreach (pushed[n]) begin
      point[n] = group_by_seq(pushed[n].seqs[0]);
      if (point[n] == null || point[n].epoch != n + 1) begin
        fail($sformatf("restart shape %0d: group %0d has no checkpoint entry of its own", shape, n));
        return;
      end
    end

    $display("restart shape %0d", shape);
    case (shape)
      0: begin
        chain_squash(shape, point[1], 4, 0);
        chain_squash(shape, point[0], 3, 1);
        chain_squash(shape, point[0], 2, 0);
      end
      1: begin
        chain_squash(shape, point[2], 7, 0);
        chain_squash(shape, point[0], 3, 1);
        chain_squash(shape, point[0], 2, 0);
      end
      2: begin
        chain_squash(shape, point[0], 5, 0);
        chain_squash(shape, point[0], 3, 1);
        chain_squash(shape, point[0], 2, 0);
      end
      default: begin
        chain_squash(shape, point[1], 4, 0);
        chain_squash(shape, point[0], 3, 3);
        chain_squash(shape, point[0], 5, 0);
      end
    endcase
    cycles(6);

    // Readers of r20 and of the other registers g wrote, and two later writers of r20
    reader = new();
    reader.add(make_uop(CLASS_ALU, 0, 0, 1, 5'd30, 1, 5'd20, 1, 5'd8, 0, 0));
    reader.add(make_uop(CLASS_ALU, 1, 0, 1, 5'd20, 1, 5'd20, 1, 5'd11, 0, 0));
    reader.add(make_uop(CLASS_ALU, 0, 0, 1, 5'd31, 1, 5'd20, 1, 5'd13, 1, 5'd15));
    push_group(reader);
    push_group(single(make_uop(CLASS_ALU, 1, 0, 1, 5'd20, 1, 5'd20, 0, 0, 0, 0)));
    wait_renamed();
    cycles(4);

    uop = model.by_seq.exists(reader.seqs[0]) ? model.by_seq[reader.seqs[0]] : null;
    if (uop == null || uop.renamed[R_SRC0_Z] !== 1'b1)
      fail($sformatf("restart shape %0d: the reader of r20 gets p%0d, not the mapping before group g", shape,
                     uop == null ? -1 : int'(uop.renamed[R_PSRC0 +: 9])));
    uop = model.by_seq.exists(reader.seqs[1]) ? model.by_seq[reader.seqs[1]] : null;
    if (uop == null || uop.renamed[R_OLD_Z] !== 1'b1)
      fail($sformatf("restart shape %0d: the first later writer of r20 reports old p%0d, not the mapping before group g",
                     shape, uop == null ? -1 : int'(uop.renamed[R_OLD +: 9])));
    commit_on  = 1;
    commit_pct = 100;
    cycles(20);
  endtask

  // Random traffic with squashes in chains of two to four, one to three cycles
  // apart, each at a smaller keep of the last entry or at an older entry.
  // Commits stop during a chain, because a keep is chosen a cycle before its
  // squash and a commit in between could leave a committed lane younger than
  // the point.
  task automatic restart_bursts(int count);
    ren_group found [$];
    int       pick;
    int       keep;
    bit       older;
    drain();
    stim.random_mix();
    stim.branch_pct = 70;
    commit_on  = 1;
    commit_pct = 50;
    ckfree_on  = 1;
    traffic_on = 1;
    for (int n = 0; n < count; n++) begin
      set_readies(rng.range(50, 100), rng.range(50, 100));
      cycles(rng.range(4, 12));
      branch_groups(found);
      if (found.size() == 0)
        continue;
      pick = rng.range(0, found.size() - 1);
      keep = rng.range(0, 8);
      commit_on = 0;
      repeat (rng.range(2, 4)) begin
        explicit_squash(found[pick], keep);
        cycles(rng.range(1, 3));
        older = rng.chance(50);
        if (pick > 0 && (keep == 0 || older)) begin
          pick = rng.range(0, pick - 1);
          keep = rng.range(0, 8);
        end else if (keep > 0) begin
          keep = rng.range(0, keep - 1);
        end else begin
          break;
        end
      end
      commit_on = 1;
    end
    traffic_on = 0;
  endtask

  task automatic test_restart_chain();
    for (int shape = 0; shape < 4; shape++)
      restart_shape(shape);
    restart_bursts(150);
  endtask

  // ==========================================================================
  // full_window
  // ==========================================================================

  // A writer and a branch in slot 1, both on one cluster
  function automatic ren_stim_group window_group(bit cluster, int g);
    ren_stim_group group;
    group = new();
    group.add(make_uop(CLASS_ALU, cluster, 0, 1, 5'(2 + g % 16), 0, 0, 0, 0, 0, 0));
    group.add(make_uop(CLASS_BRANCH, cluster, 1, 0, 0, 0, 0, 0, 0, 0, 0));
    return group;
  endfunction

  // Micro-op X on cluster 0 waits at disp0 while 64 groups with a branch
  // follow on cluster 1, and the reorder buffer frees none. A squash at
  // entry 5 keep 2 comes after that entry's branch has left. X is older than
  // every entry and must transfer once disp0 is ready again. In shape 0 X
  // carries the tag of reset (entry 63), in shape 1 the copy for consumer C
  // waits at copy0 instead, with C in its wait entry, and in shape 2 X names
  // entry 0, freed before the window fills again. Shape 3 has no squash, and
  // the 64th entry must be allocated once X has left. In shape 4 the copy
  // leaves before the squash and C moves on to disp1, which is held low, so
  // that C waits alone in its wait entry for one cycle. Shape 5 is shape 4
  // with C in the second wait entry of its link.
  task automatic window_shape(int shape);
    ren_stim_group group;
    ren_group      point;
    ren_uop        older;
    int            older_seq;
    int            waited;
    bit            cluster;
    drain();
    core_reset(2);
    wait_ready();
    all_ready();
    commit_on  = 1;
    commit_pct = 100;
    ckfree_on  = 1;
    cluster    = shape == 1 || shape >= 4 ? 1'b0 : 1'b1;

    // entry 0 used and freed
    if (shape == 2) begin
      push_group(window_group(1, 0));
      wait_fifo();
      waited = 0;
      while (model.freed_count < 1 && waited < 100) begin
        cycles(1);
        waited++;
      end
      if (model.freed_count < 1)
        fail("shape 2: entry 0 was not freed");
      cycles(4);
    end

    // the older micro-op, or the copy for it, held at its link
    group = new();
    if (shape == 1 || shape >= 4) begin
      copy_ready_pct[0] = 0;

      // In shape 5 a micro-op passes through the first wait entry, so the
      // consumer waits in the second
      if (shape == 5) begin
        group.add(make_uop(CLASS_ALU, 1, 0, 1, 21, 0, 0, 0, 0, 0, 0));
        push_group(group);
        wait_fifo();
        cycles(10);
        group = new();
      end
      if (shape >= 4)
        disp_ready_pct[1] = 0;
      group.add(make_uop(CLASS_ALU, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0));
      group.add(make_uop(CLASS_ALU, 1, 0, 1, 20, 1, 1, 0, 0, 0, 0));
    end else begin
      disp_ready_pct[0] = 0;
      group.add(make_uop(CLASS_ALU, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0));
    end
    push_group(group);
    wait_fifo();
    older_seq = group.seqs[group.seqs.size() - 1];
    cycles(10);
    commit_on = 0;
    ckfree_on = 0;

    // the window
    for (int g = 0; g < CKPT_ENTRIES; g++)
      push_group(window_group(cluster, g));
    wait_fifo();
    cycles(20);
    point  = model.epoch_group[model.epoch_of_entry(6'd5)];
    waited = 0;
    while (!point.uops[1].transferred && waited < 100) begin
      cycles(1);
      waited++;
    end
    if (!point.uops[1].transferred)
      fail($sformatf("shape %0d: the branch of entry 5 did not leave", shape));
    if (shape >= 4) begin
      copy_ready_pct[0] = 100;
      cycles(10);
    end
    if (shape != 3) begin
      explicit_squash(point, 2);
      cycles(2);
      if (!sq_last_taken)
        fail($sformatf("shape %0d: the squash at entry 5 was not taken", shape));
      cycles(6);
    end
    all_ready();
    cycles(20);

    older = model.by_seq.exists(older_seq) ? model.by_seq[older_seq] : null;
    if (older == null || older.squashed || older.transfer_cycle < 0)
      fail($sformatf("shape %0d: seq %0d, older than every entry, did not transfer", shape, older_seq));
    if (shape == 3) begin
      if (!model.epoch_group.exists(CKPT_ENTRIES) || !model.epoch_group[CKPT_ENTRIES].uops[1].transferred || model.freed_count != 0)
        fail("shape 3: the 64th entry was not allocated after the older micro-op left");
    end
    $display("full window shape %0d: seq %0d transferred in cycle %0d", shape, older_seq,
             older != null ? older.transfer_cycle : -1);
  endtask

  task automatic test_full_window();
    for (int shape = 0; shape < 6; shape++)
      window_shape(shape);
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    model = new();
    model.trace = trace;
    clusters = new(model, seed * 6151 + 3);
    junk_rng = new(seed * 3571 + 11);
    stim  = new(seed * 7919 + test.len());
    rng   = new(seed * 104729 + 17);
    cyc   = 0;
    bench_errors   = 0;
    shown          = null;
    traffic_on     = 0;
    commit_on      = 0;
    commit_pct     = 100;
    ckfree_on      = 0;
    squash_pct     = 0;
    sq_kind        = SQ_NONE;
    sq_req_entry   = 0;
    sq_req_keep    = 0;
    sq_req_seq     = 0;
    sq_req_release = 0;
    sq_req_free    = 0;
    sq_last_taken  = 0;
    junk_on        = 0;
    lat_max        = 0;
    xfer_count     = 0;
    sq_lat_cycle   = 0;
    sq_lat_armed   = 0;
    sq_lat_measure = 0;
    sq_lat_max     = 0;
    sq_lat_count   = 0;
    dec_ready_low_from  = 0;
    dec_ready_low_until = 0;
    free_watch     = 0;
    wait_uop       = null;
    wait_cycles    = 0;
    wait_max       = 0;
    burst_max      = 0;
    burst_ports    = 0;
    count_link     = 0;
    stall_any      = 0;
    stall_sum      = 0;
    log_decode     = 0;
    presetn_seen_low = 0;
    hold_link_cycles = '{0, 0};
    unused_pct       = 0;
    unused_sent      = 0;
    trace_record     = 0;
    trace_compare    = 0;
    trace_index      = 0;
    trace_mismatches = 0;
    free_target      = -1;
    gap_watch        = 0;
    gap_last_gid     = -1;
    next_seq = 1;
    reset_end   = -10;
    reset_start = 0;
    in_reset    = 0;
    ready_seen  = 1;
    last_progress = 0;
    lat_from  = 1 << 30;
    lat_to    = 0;
    xfer_from = 1 << 30;
    xfer_to   = 0;
    sq_last_cycle = -100;
    squash_gap    = 8;
    commit_max    = 64;
    commit_until  = -1;
    ctrl_shadow   = 3'b111;
    forget_links();
    all_ready();

    rst_n       = 0;
    presetn     = 0;
    dec_valid   = 0;
    dec_uop     = 0;
    disp0_ready = 0;
    disp1_ready = 0;
    copy0_ready = 0;
    copy1_ready = 0;
    cmt_valid   = 0;
    cmt_preg    = 0;
    cmt_ckfree  = 0;
    sq_valid    = 0;
    sq_ckpt     = 0;
    sq_keep     = 0;
    apb_paddr   = 0;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_pwdata  = 0;
    scan_mode   = 0;
    scan_en     = 0;
    scan_in     = 0;

    repeat (3) @(posedge pclk);
    presetn = 1;
    cycles(4);
    rst_n = 1;
    wait_ready();

    case (test)
      "workload":     test_workload();
      "random":       test_random();
      "squash": begin
        test_squash();
        test_restart_chain();
      end
      "stall_squash": test_stall_squash();
      "copies": begin
        test_copies();
        test_held_copies();
      end
      "alias":        test_alias();
      "replica":      test_replica();
      "limits": begin
        test_limits();
        test_full_window();
      end
      "reset_core":   test_reset_core();
      "reset_apb":    test_reset_apb();
      "apb":          test_apb();
      "restart_chain": test_restart_chain();
      "full_window":  test_full_window();
      "status_read":  test_status_read();
      "clear_reset":  test_clear_reset();
      "held_copies":  test_held_copies();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    drain();
    if (model.link_queue[0].size() != 0 || model.link_queue[1].size() != 0)
      fail("micro-ops never dispatched");
    $display("moves aliased %0d, moves left unaliased %0d, zeroing idioms %0d, copies %0d, squashes %0d, largest count %0d",
             model.aliased_moves, model.allowed_unaliased, model.zero_idioms, model.copies_sent, model.squashes_taken, model.max_count);
    $display("source values checked %0d", clusters.reads_checked);
    finish_run();
  end

  // Watchdog
  initial begin
    #400000;
    fail("watchdog expired");
    finish_run();
  end

endmodule
