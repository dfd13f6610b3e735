// Top-level testbench of the recirculation pass scheduler
module rps_tb;
  import rps_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROUND_TRIP = 40;
  localparam int SLOTS = 64;

  // While dp_ready stays high, a header that its class has let go for more
  // than RELEASE_LATENCY cycles must be on dp_valid. The latency covers the
  // return register, the reorder buffer write and the release pipeline.
  localparam int RELEASE_LATENCY = 8;
  localparam int READY_RUN = 1;

  // The core reset pin passes two synchronizer flops and one more register
  // beside each unit. Counted from the first edge that samples the pin low
  // (or high), the flops take the reset (or leave it) this many edges later.
  localparam int CORE_RESET_DELAY = 3;

  typedef struct {
    hdr_t  hdr;
    meta_t meta;
    int    pass;
    int    prog;
    int    tag;
    bit    recirc;
  } return_t;

  typedef struct {
    int unsigned at;
    int unsigned serial;
    int          tag;
    int          pass;
    int          prog;
    sel_t        sel;
  } launch_t;

  typedef enum int {CORE_RUN, CORE_FALLING, CORE_IN_RESET} core_phase_e;
  typedef enum int {MGMT_RUN, MGMT_FALLING, MGMT_IN_RESET} mgmt_phase_e;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_TWO_OF_THREE, READY_SINGLE_STALLS, READY_LONG_STALLS, READY_ALTERNATE} ready_mode_e;
  typedef enum int {CLASS_RANDOM, CLASS_HOT, CLASS_SINGLE} class_mode_e;

  // clocks and resets
  real  core_period;
  real  mgmt_period;
  logic clk_core;
  logic clk_mgmt;
  logic rst_core_n;
  logic rst_mgmt_n;

  // parser in
  logic [383:0] parser_hdr;
  logic         parser_valid;
  logic         parser_ready;

  // stage-0 out
  logic [383:0] s0_hdr;
  logic [111:0] s0_meta;
  logic [1:0]   s0_pass;
  logic [2:0]   s0_prog;
  logic [6:0]   s0_tag;
  logic [47:0]  s0_sel;
  logic         s0_valid;
  logic         s0_credit;

  // last-stage return
  logic [383:0] ls_hdr;
  logic [111:0] ls_meta;
  logic [1:0]   ls_pass;
  logic [2:0]   ls_prog;
  logic [6:0]   ls_tag;
  logic         ls_recirc;
  logic         ls_valid;

  // deparser out
  logic [383:0] dp_hdr;
  logic         dp_valid;
  logic         dp_ready;

  // register port
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // scan
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  rps dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_mgmt     (clk_mgmt),
    .rst_mgmt_n   (rst_mgmt_n),
    .parser_hdr   (parser_hdr),
    .parser_valid (parser_valid),
    .parser_ready (parser_ready),
    .s0_hdr       (s0_hdr),
    .s0_meta      (s0_meta),
    .s0_pass      (s0_pass),
    .s0_prog      (s0_prog),
    .s0_tag       (s0_tag),
    .s0_sel       (s0_sel),
    .s0_valid     (s0_valid),
    .s0_credit    (s0_credit),
    .ls_hdr       (ls_hdr),
    .ls_meta      (ls_meta),
    .ls_pass      (ls_pass),
    .ls_prog      (ls_prog),
    .ls_tag       (ls_tag),
    .ls_recirc    (ls_recirc),
    .ls_valid     (ls_valid),
    .dp_hdr       (dp_hdr),
    .dp_valid     (dp_valid),
    .dp_ready     (dp_ready),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  ref_model model;
  string    test_name;
  int       seed;

  // traffic settings, changed by the tests
  bit          parser_enable;
  int          parser_percent;
  bit          parser_fickle;
  int          program_weight [NUM_PROGS];
  int          forced_program;
  class_mode_e class_mode;
  int          hot_class [3];
  int          hot_percent;
  int          single_class;
  ready_mode_e ready_mode;
  int          ready_percent;
  int          overrun_percent;
  int          early_percent;
  int          inject_percent;
  int          extra_credits;
  int          credit_delay_min;
  int          credit_delay_max;
  bit          pipeline_follows_reset;
  bit          idle_noise;

  // parser source
  int unsigned next_serial;
  bit          parser_have;
  hdr_t        parser_current;
  bit          parser_take_pending;
  hdr_t        parser_take_hdr;
  int unsigned parser_take_edge [$];

  // deparser sink
  bit          take_pending;
  hdr_t        take_hdr;
  bit          previous_dp_valid;
  bit          previous_dp_ready;
  hdr_t        previous_dp_hdr;
  bit          dp_hold_armed;
  int          ready_run_length;
  int          stall_left;
  int          ready_phase;

  // stage-0 hold
  bit          s0_hold_armed;
  bit          s0_seen_launch;
  bit [555:0]  previous_s0_payload;

  // pipeline and stage-0 credit models
  bit          slot_valid [SLOTS];
  return_t     slot_return [SLOTS];
  int          credit_due [SLOTS];
  int          credit_backlog;
  bit          return_sent;
  return_t     sent_return;
  bit          credit_sent;
  return_t     recent_return [$];

  // directed stimulus: returns held by tag, returns and credits by sampling edge
  bit          manual_pipeline;
  bit          credits_held;
  return_t     held_return [int];
  return_t     return_plan [int unsigned];
  bit          credit_plan [int unsigned];
  hdr_t        parser_plan [$];
  bit          parser_planned;
  bit          log_on;
  launch_t     launch_log [$];
  hdr_t        delivered_log [$];

  // core clock and reset tracking
  int unsigned cycle;
  bit          core_pin_at_edge;
  core_phase_e core_phase;
  bit          core_powered;
  int unsigned core_fall_edge;
  int          core_rise_edge;
  int unsigned reset_end_edge;
  bit          drain_watch;
  bit          parser_ready_at_negedge;

  // mgmt clock and reset tracking
  int unsigned mgmt_cycle;
  bit          mgmt_pin_at_edge;
  bit          req_at_edge;
  mgmt_phase_e mgmt_phase;
  bit          mgmt_checks_on;
  int unsigned mgmt_fall_edge;
  int          mgmt_rise_edge;
  bit          previous_ack;
  int          acks_this_request;
  bit          rdata_armed;
  bit          rdata_zero;
  bit [31:0]   previous_rdata;

  // register driver
  bit          abort_on_mgmt_reset;
  bit          sweep_rules;
  real         sweep_fall_time;
  realtime     request_time;
  realtime     ack_time;
  bit          ack_in_core_reset;

  // measurements
  bit          measure_on;
  int unsigned measure_cycles;
  int unsigned measure_launches;
  int unsigned measure_new;
  int unsigned empty_queue_start [int];
  int          empty_queue_worst;
  int unsigned empty_queue_samples;
  bit          contest_next;
  int          parser_latency;
  int unsigned contested;
  int unsigned contested_parser;
  bit          ready_measure_on;
  int unsigned ready_cycles;
  int unsigned ready_takes;
  longint      counter_mark [NUM_COUNTERS];

  // common tasks

  function automatic hdr_t random_header();
    hdr_t value;
    for (int word = 0; word < 12; word++) begin
      value[32 * word +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic meta_t random_meta();
    meta_t value;
    for (int word = 0; word < 4; word++) begin
      value[32 * word +: 32] = $urandom;
    end
    return value[111:0];
  endfunction

  function automatic sel_t random_select();
    return {16'($urandom), 32'($urandom)};
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int pick_program();
    int total;
    int point;
    total = 0;
    foreach (program_weight[prog]) begin
      total += program_weight[prog];
    end
    point = random_range(0, total - 1);
    foreach (program_weight[prog]) begin
      if (point < program_weight[prog]) begin
        return prog;
      end
      point -= program_weight[prog];
    end
    return 0;
  endfunction

  // Steer the flow key into a class by adjusting its first 16-bit piece.
  function automatic hdr_t steer_class(hdr_t hdr, int cls);
    int low;
    int high;
    int target;
    hdr_t value;
    low = (cls * 65536 + NUM_CLASSES - 1) / NUM_CLASSES;
    high = ((cls + 1) * 65536 + NUM_CLASSES - 1) / NUM_CLASSES - 1;
    target = random_range(low, high);
    value = hdr;
    value[47:32] = value[47:32] ^ 16'(flow_hash(hdr) ^ target);
    return value;
  endfunction

  function automatic hdr_t new_header();
    hdr_t hdr;
    int prog;
    hdr = random_header();
    prog = forced_program >= 0 ? forced_program : pick_program();
    forced_program = -1;
    hdr[2:0] = 3'(prog);
    if (class_mode == CLASS_SINGLE) begin
      hdr = steer_class(hdr, single_class);
    end else if (class_mode == CLASS_HOT && random_range(0, 99) < hot_percent) begin
      hdr = steer_class(hdr, hot_class[random_range(0, 2)]);
    end
    hdr[SERIAL_LSB +: 32] = next_serial;
    next_serial++;
    return hdr;
  endfunction

  // One pass of the pipeline: the tables rewrite header and metadata as the
  // select and pass say. The serial number stays.
  function automatic hdr_t pass_header(hdr_t hdr, int pass, sel_t sel, int tag);
    bit [63:0] pattern;
    hdr_t value;
    pattern = {sel, 8'(tag), 6'(pass), 2'b01} * 64'h9E37_79B9_7F4A_7C15;
    value = hdr;
    for (int word = 0; word < 6; word++) begin
      value[64 * word +: 64] = value[64 * word +: 64] ^ pattern;
      pattern = {pattern[50:0], pattern[63:51]} ^ 64'h5851_F42D_4C95_7F2D;
    end
    value[SERIAL_LSB +: 32] = hdr[SERIAL_LSB +: 32];
    return value;
  endfunction

  function automatic meta_t pass_meta(meta_t meta, hdr_t hdr, int pass, sel_t sel);
    return (meta ^ {hdr[175:128], sel, 16'(pass)}) + 112'(pass * 977 + 13);
  endfunction

  function automatic bit [555:0] s0_payload();
    return {s0_hdr, s0_meta, s0_pass, s0_prog, s0_tag, s0_sel};
  endfunction

  // A time at least 0.05 periods away from a rising edge of clk_core.
  function automatic real clear_of_core_edge(real time_ns);
    real value;
    real phase;
    value = time_ns;
    phase = value - core_period * $floor(value / core_period);
    while (phase > 0.45 * core_period && phase < 0.55 * core_period) begin
      value += 0.07 * core_period;
      phase = value - core_period * $floor(value / core_period);
    end
    return value;
  endfunction

  function automatic bit mgmt_released();
    return mgmt_phase == MGMT_RUN || (mgmt_phase == MGMT_IN_RESET && mgmt_rise_edge >= 0 && mgmt_cycle >= mgmt_rise_edge + 1);
  endfunction

  // clocks

  initial begin
    clk_core = 1'b0;
    clk_mgmt = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    // Two runs let clk_mgmt drift against clk_core so that the crossing sees
    // every phase. The offset keeps the clocks' edges apart otherwise.
    mgmt_period = 8.0 * core_period;
    if (test_name == "core_reset_access" || test_name == "mgmt_reset") begin
      mgmt_period = 8.05 * core_period;
    end
    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(0.3 * core_period);
        forever begin
          #(mgmt_period / 2.0);
          clk_mgmt = ~clk_mgmt;
        end
      end
    join
  end

  // watchdog
  initial begin
    #(400000.0 * core_period);
    model.fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // edge counters and pin samples
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    core_pin_at_edge = rst_core_n;
  end

  always @(posedge clk_mgmt) begin
    mgmt_cycle = mgmt_cycle + 1;
    mgmt_pin_at_edge = rst_mgmt_n;
    req_at_edge = reg_req;
  end

  // clk_core side: model events, output checks and the next inputs

  function automatic void on_launch();
    return_t next;
    int passes;
    int delay;
    int unsigned since_reset;

    // A header that waited through the drain window must go out as it ends.
    if (drain_watch) begin
      drain_watch = 0;
      since_reset = cycle - reset_end_edge;
      if (parser_take_edge.size() != 0 && parser_take_edge[0] + 4 <= reset_end_edge + DRAIN_CYCLES) begin
        $display("INFO first header sent %0d cycles after the core reset ended", since_reset);
        if (since_reset > DRAIN_CYCLES + 6) begin
          model.fail($sformatf("drain window lasted %0d cycles, longer than %0d", since_reset - 1, DRAIN_CYCLES));
        end
      end
    end

    if (s0_pass != 0 && empty_queue_start.exists(int'(s0_tag))) begin
      if (int'(cycle - empty_queue_start[int'(s0_tag)]) > empty_queue_worst) begin
        empty_queue_worst = int'(cycle - empty_queue_start[int'(s0_tag)]);
      end
      empty_queue_samples++;
      empty_queue_start.delete(int'(s0_tag));
    end

    if (s0_pass == 0 && parser_take_edge.size() != 0) begin
      if (int'(cycle - parser_take_edge[0]) < parser_latency) begin
        parser_latency = int'(cycle - parser_take_edge[0]);
      end
      void'(parser_take_edge.pop_front());
    end

    model.launch(s0_hdr, s0_meta, int'(s0_pass), int'(s0_prog), int'(s0_tag), s0_sel);
    s0_seen_launch = 1;
    if (log_on) begin
      launch_log.push_back('{at: cycle, serial: serial_of(s0_hdr), tag: int'(s0_tag), pass: int'(s0_pass),
                             prog: int'(s0_prog), sel: s0_sel});
    end

    // pass through the pipeline
    passes = model.tag_passes[s0_tag];
    next.hdr = pass_header(s0_hdr, int'(s0_pass), s0_sel, int'(s0_tag));
    next.meta = pass_meta(s0_meta, s0_hdr, int'(s0_pass), s0_sel);
    next.pass = int'(s0_pass);
    next.prog = int'(s0_prog);
    next.tag = int'(s0_tag);
    next.recirc = int'(s0_pass) + 1 < passes;
    if (!next.recirc && random_range(0, 99) < overrun_percent) begin
      next.recirc = 1;
    end else if (next.recirc && random_range(0, 99) < early_percent) begin
      next.recirc = 0;
    end
    if (manual_pipeline) begin
      held_return[int'(s0_tag)] = next;
    end else begin
      slot_valid[(cycle + ROUND_TRIP) % SLOTS] = 1;
      slot_return[(cycle + ROUND_TRIP) % SLOTS] = next;
    end

    // stage 0 frees its buffer entry a few cycles later
    delay = random_range(credit_delay_min, credit_delay_max);
    credit_due[(cycle + delay) % SLOTS]++;
  endfunction

  function automatic void on_return(bit uncertain);
    bit queue_was_empty;
    return_e outcome;
    queue_was_empty = model.recirc_queue.size() == 0;
    outcome = model.last_stage_return(sent_return.hdr, sent_return.meta, sent_return.pass, sent_return.prog,
                                      sent_return.tag, sent_return.recirc, uncertain);
    if (outcome == RETURN_RECIRCULATES && queue_was_empty && model.credits >= 2 && !model.write_pending) begin
      empty_queue_start[sent_return.tag] = cycle;
    end else if (outcome == RETURN_RECIRCULATES) begin
      empty_queue_start.delete(sent_return.tag);
    end
  endfunction

  function automatic void pipeline_clear();
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_valid[slot] = 0;
      credit_due[slot] = 0;
    end
    credit_backlog = 0;
    held_return.delete();
    return_plan.delete();
    credit_plan.delete();
  endfunction

  function automatic void check_pipeline_flushed();
    int left;
    left = credit_backlog + extra_credits + held_return.size() + return_plan.size() + credit_plan.size();
    for (int slot = 0; slot < SLOTS; slot++) begin
      left += int'(slot_valid[slot]) + credit_due[slot];
    end
    if (left != 0) begin
      model.fail($sformatf("the pipeline model still holds %0d headers or credits from before the core reset as the drain window ends", left));
    end
  endfunction

  // A tag in the given state, searched from a random start, or -1.
  function automatic int tag_in_state(tag_state_e state);
    int start;
    start = random_range(0, NUM_TAGS - 1);
    for (int step = 0; step < NUM_TAGS; step++) begin
      if (model.tag_state[(start + step) % NUM_TAGS] == state) begin
        return (start + step) % NUM_TAGS;
      end
    end
    return -1;
  endfunction

  // A return that the block must drop: a free tag, a second return, a wrong
  // program, a late copy of an earlier pass, or the last pass of a queued or
  // finished header. A free tag gets a nonzero pass, because a new header
  // that takes the tag at the sampling edge would accept a pass-0 return.
  function automatic bit injected_return(output return_t value);
    int kind;
    int tag;
    kind = random_range(0, 4);
    value.hdr = random_header();
    value.hdr[SERIAL_LSB +: 32] = 32'hF000_0000 | 32'(random_range(0, 65535));
    value.meta = random_meta();
    value.pass = random_range(0, 3);
    value.prog = random_range(0, 7);
    value.recirc = 1'($urandom);
    case (kind)
      0: begin
        tag = tag_in_state(TAG_FREE);
        if (tag < 0) begin
          return 0;
        end
        value.tag = tag;
        value.pass = random_range(1, 3);
      end
      1: begin
        if (recent_return.size() == 0) begin
          return 0;
        end
        value = recent_return[random_range(0, recent_return.size() - 1)];

        // The pipeline never repeats a return once the tag holds another header.
        if (serial_of(value.hdr) != serial_of(model.tag_hdr[value.tag])) begin
          return 0;
        end
      end
      2: begin
        tag = tag_in_state(TAG_OUTSTANDING);
        if (tag < 0) begin
          return 0;
        end
        value.tag = tag;
        value.pass = model.tag_pass[tag];
        value.prog = (model.tag_prog[tag] + random_range(1, 7)) % NUM_PROGS;
      end
      3: begin
        tag = tag_in_state(TAG_OUTSTANDING);
        if (tag < 0 || model.tag_pass[tag] == 0) begin
          return 0;
        end
        value.tag = tag;
        value.hdr = model.tag_hdr[tag];
        value.meta = model.tag_meta[tag];
        value.pass = model.tag_pass[tag] - 1;
        value.prog = model.tag_prog[tag];
      end
      default: begin
        tag = tag_in_state(random_range(0, 1) == 0 ? TAG_QUEUED : TAG_DONE);
        if (tag < 0) begin
          return 0;
        end
        value.tag = tag;
        value.hdr = model.tag_hdr[tag];
        value.meta = model.tag_meta[tag];
        value.pass = model.tag_pass[tag];
        value.prog = model.tag_prog[tag];
      end
    endcase
    return 1;
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS: begin
        return 1;
      end
      READY_RANDOM: begin
        return random_range(0, 99) < ready_percent;
      end
      READY_TWO_OF_THREE: begin
        ready_phase = (ready_phase + 1) % 3;
        return ready_phase != 2;
      end
      READY_SINGLE_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1;
        end
        stall_left = random_range(3, 8);
        return 0;
      end
      READY_LONG_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          return stall_left >= 40;
        end
        stall_left = random_range(45, 100);
        return 1;
      end
      default: begin
        ready_phase = (ready_phase + 1) % 2;
        return ready_phase == 0;
      end
    endcase
  endfunction

  function automatic void drive_inputs();
    bit ready;
    int slot;
    return_t extra;
    longint releasable;
    int releasable_tag;

    // parser
    if (!parser_have && parser_plan.size() != 0) begin
      parser_current = parser_plan.pop_front();
      parser_have = 1;
      parser_planned = 1;
    end else if (!parser_enable && !parser_planned) begin
      parser_have = 0;
    end else if (!parser_have && random_range(0, 99) < parser_percent) begin
      parser_current = new_header();
      parser_have = 1;
    end else if (parser_have && parser_fickle && !parser_planned && !parser_ready && random_range(0, 99) < 10) begin
      if (random_range(0, 1) == 0) begin
        parser_have = 0;
      end else begin
        parser_current = new_header();
      end
    end
    parser_valid = parser_have;
    if (parser_have) begin
      parser_hdr = parser_current;
    end else if (idle_noise) begin
      parser_hdr = random_header();
    end
    if (parser_have && parser_ready) begin
      parser_take_pending = 1;
      parser_take_hdr = parser_current;
      parser_have = 0;
      parser_planned = 0;
    end

    // deparser
    ready = next_ready();
    dp_ready = ready;
    ready_run_length = ready ? ready_run_length + 1 : 0;
    releasable = model.oldest_releasable(releasable_tag);
    if (core_phase == CORE_RUN && !dp_valid && ready_run_length > READY_RUN && releasable >= 0
        && longint'(cycle) - releasable > longint'(RELEASE_LATENCY)) begin
      model.fail($sformatf("dp_valid low with dp_ready high while header %0d (tag %0d, class %0d) has been releasable since cycle %0d",
                           model.tag_serial[releasable_tag], releasable_tag, model.tag_class[releasable_tag], releasable));
    end
    if (dp_valid && ready) begin
      take_pending = 1;
      take_hdr = dp_hdr;
    end
    if (ready_measure_on) begin
      ready_cycles += ready;
      ready_takes += dp_valid && ready;
    end
    previous_dp_valid = dp_valid;
    previous_dp_ready = ready;
    previous_dp_hdr = dp_hdr;

    // last-stage return
    slot = (cycle + 1) % SLOTS;
    return_sent = 0;
    if (return_plan.exists(cycle + 1)) begin
      sent_return = return_plan[cycle + 1];
      return_plan.delete(cycle + 1);
      return_sent = 1;
      if (slot_valid[slot]) begin
        model.fail("bench error: a planned return meets a pipeline return");
      end
    end else if (slot_valid[slot]) begin
      slot_valid[slot] = 0;
      sent_return = slot_return[slot];
      return_sent = 1;
      recent_return.push_back(sent_return);
      if (recent_return.size() > 16) begin
        void'(recent_return.pop_front());
      end
    end else if (inject_percent > 0 && random_range(0, 99) < inject_percent && injected_return(extra)) begin
      sent_return = extra;
      return_sent = 1;
    end
    ls_valid = return_sent;
    if (return_sent) begin
      ls_hdr = sent_return.hdr;
      ls_meta = sent_return.meta;
      ls_pass = 2'(sent_return.pass);
      ls_prog = 3'(sent_return.prog);
      ls_tag = 7'(sent_return.tag);
      ls_recirc = sent_return.recirc;
    end else if (idle_noise) begin
      ls_hdr = random_header();
      ls_meta = random_meta();
      ls_pass = 2'($urandom);
      ls_prog = 3'($urandom);
      ls_tag = 7'($urandom);
      ls_recirc = 1'($urandom);
    end

    // stage-0 credits
    credit_backlog += credit_due[slot];
    credit_due[slot] = 0;
    credit_sent = 0;
    if (credit_plan.exists(cycle + 1)) begin
      credit_plan.delete(cycle + 1);
      credit_sent = 1;
      if (credit_backlog > 0) begin
        credit_backlog--;
      end
    end else if (!credits_held && credit_backlog > 0) begin
      credit_backlog--;
      credit_sent = 1;
    end else if (!credits_held && extra_credits > 0) begin
      extra_credits--;
      credit_sent = 1;
    end
    s0_credit = credit_sent;
  endfunction

  function automatic void check_outputs_held();
    if (s0_hold_armed && !s0_valid && s0_payload() != previous_s0_payload) begin
      model.fail("stage-0 fields changed while s0_valid was low");
    end
    previous_s0_payload = s0_payload();
    if (dp_hold_armed) begin
      if (previous_dp_valid && !previous_dp_ready && (!dp_valid || dp_hdr != previous_dp_hdr)) begin
        model.fail("dp_valid or dp_hdr changed while the deparser stalled");
      end
      if (!dp_valid && dp_hdr != previous_dp_hdr) begin
        model.fail("dp_hdr changed while dp_valid was low");
      end
    end
  endfunction

  function automatic void core_step();
    bit uncertain;
    bit flush;

    // reset phase
    if (core_phase == CORE_RUN && !core_pin_at_edge) begin
      core_phase = CORE_FALLING;
      core_fall_edge = cycle;
    end
    flush = core_phase == CORE_FALLING && cycle >= core_fall_edge + CORE_RESET_DELAY;
    uncertain = core_rise_edge >= 0 && cycle >= core_rise_edge + CORE_RESET_DELAY - 2
                && cycle <= core_rise_edge + CORE_RESET_DELAY + 1;

    if (core_powered) begin
      model.step(cycle);

      // events of this edge
      if (take_pending) begin
        take_pending = 0;
        model.deparser_take(take_hdr);
        if (log_on) begin
          delivered_log.push_back(take_hdr);
        end
      end
      if (s0_valid && core_phase != CORE_IN_RESET && !flush) begin
        if (measure_on) begin
          measure_launches++;
          measure_new += s0_pass == 0;
        end
        if (contest_next) begin
          contested++;
          contested_parser += s0_pass == 0;
        end
        on_launch();
      end
      if (parser_take_pending) begin
        parser_take_pending = 0;
        model.parser_take(parser_take_hdr);
        parser_take_edge.push_back(cycle);
        if (model.parser_queue.size() > 3) begin
          model.fail("the block took a fourth parser header before admitting one");
        end
      end
      if (return_sent) begin
        on_return(uncertain);
      end
      if (credit_sent) begin
        model.credit_return();
      end
      model.edge_end();
      if (measure_on) begin
        measure_cycles++;
      end

      // held outputs
      if (core_phase != CORE_IN_RESET && !flush) begin
        check_outputs_held();
      end
      if (scan_out != '0) begin
        model.fail("scan_out not zero in functional mode");
      end
    end

    // core reset acts
    if (flush) begin
      model.core_reset_begin();
      parser_take_edge.delete();
      empty_queue_start.delete();
      parser_have = 0;
      parser_planned = 0;
      take_pending = 0;
      if (pipeline_follows_reset || !core_powered) begin
        pipeline_clear();
      end
      core_phase = CORE_IN_RESET;
      core_powered = 1;
      core_rise_edge = -1;
      s0_hold_armed = 0;
      s0_seen_launch = 0;
      dp_hold_armed = 0;
    end

    if (core_phase == CORE_IN_RESET) begin
      if (parser_ready || s0_valid || dp_valid) begin
        model.fail($sformatf("parser_ready %0b, s0_valid %0b, dp_valid %0b during a core reset", parser_ready, s0_valid, dp_valid));
      end
      if (core_pin_at_edge && core_rise_edge < 0) begin
        core_rise_edge = cycle;
      end
      if (core_rise_edge >= 0 && cycle >= core_rise_edge + CORE_RESET_DELAY - 1) begin
        model.core_reset_end(cycle);
        core_phase = CORE_RUN;
        reset_end_edge = cycle;
        drain_watch = 1;
        s0_hold_armed = s0_seen_launch;
        dp_hold_armed = 1;
        previous_s0_payload = s0_payload();
        previous_dp_valid = 0;
        previous_dp_hdr = dp_hdr;
      end
    end
    if (!s0_hold_armed && s0_seen_launch && core_phase == CORE_RUN) begin
      s0_hold_armed = 1;
      previous_s0_payload = s0_payload();
    end

    // Contest for the next grant: both heads have waited long enough to be
    // eligible. The parser's shortest path to stage 0 is learnt from the run.
    contest_next = core_phase == CORE_RUN && !model.in_drain
                   && model.recirc_queue.size() >= 2
                   && cycle - model.tag_finish[model.recirc_queue[1]] >= 6
                   && parser_take_edge.size() != 0 && cycle + 1 - parser_take_edge[0] >= parser_latency
                   && model.tag_free_for(3) && model.credits >= 2;

    model.sample_read();

    // Whatever stage 0 and the pipeline held at a core reset must come back
    // inside the drain window, where it is dropped. Nothing is sent in the
    // window, so anything still held here dates from before the reset.
    if (core_powered && core_phase == CORE_RUN && cycle == reset_end_edge + DRAIN_CYCLES - 2) begin
      check_pipeline_flushed();
    end

    if (core_powered) begin
      drive_inputs();
    end
    parser_ready_at_negedge = parser_ready;
  endfunction

  always @(negedge clk_core) begin
    core_step();
  end

  // parser_ready comes from a register, so it must not follow parser_valid
  always @(negedge clk_core) begin
    #(core_period / 4.0);
    if (core_powered && parser_ready !== parser_ready_at_negedge) begin
      model.fail("parser_ready changed within a cycle");
    end
  end

  // clk_mgmt side: handshake and read-data checks

  always @(negedge clk_mgmt) begin
    if (mgmt_phase == MGMT_RUN && !mgmt_pin_at_edge) begin
      mgmt_phase = MGMT_FALLING;
      mgmt_fall_edge = mgmt_cycle;
    end
    if (mgmt_phase == MGMT_FALLING && mgmt_cycle >= mgmt_fall_edge + 2) begin
      mgmt_phase = MGMT_IN_RESET;
      mgmt_rise_edge = -1;
      mgmt_checks_on = 1;
      rdata_armed = 1;
      rdata_zero = 1;
      previous_rdata = '0;
      previous_ack = 0;
      acks_this_request = 0;
    end
    if (mgmt_phase == MGMT_IN_RESET && mgmt_pin_at_edge && mgmt_rise_edge < 0) begin
      mgmt_rise_edge = mgmt_cycle;
    end

    if (mgmt_checks_on) begin
      if (reg_ack) begin
        if (mgmt_phase == MGMT_IN_RESET) begin
          model.fail("reg_ack during a mgmt reset or within four cycles after it");
        end
        if (!req_at_edge) begin
          model.fail("reg_ack without a request");
        end
        if (previous_ack) begin
          model.fail("reg_ack high for more than one cycle");
        end
        if (acks_this_request != 0) begin
          model.fail("second reg_ack for one request");
        end
        if (reg_we && reg_rdata != '0) begin
          model.fail($sformatf("reg_rdata %h with the acknowledge of a write, expected zero", reg_rdata));
        end
        rdata_zero = 0;
        acks_this_request++;
      end else if (mgmt_phase == MGMT_FALLING) begin
        rdata_armed = 0;
      end else if (rdata_armed) begin
        if (rdata_zero && reg_rdata != '0) begin
          model.fail($sformatf("reg_rdata %h after a mgmt reset, expected zero", reg_rdata));
        end else if (reg_rdata != previous_rdata) begin
          model.fail("reg_rdata changed between acknowledges");
        end
      end
      if (!req_at_edge) begin
        acks_this_request = 0;
      end
      previous_ack = reg_ack;
      previous_rdata = reg_rdata;
    end

    if (mgmt_phase == MGMT_IN_RESET && mgmt_rise_edge >= 0 && mgmt_cycle >= mgmt_rise_edge + 4) begin
      mgmt_phase = MGMT_RUN;
    end
  end

  // register driver

  task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] data,
                            output bit [31:0] rdata, output bit acked);
    int waited;
    write_end_e outcome;
    acked = 0;
    rdata = '0;
    @(negedge clk_mgmt);
    while (!mgmt_released() || (abort_on_mgmt_reset && !rst_mgmt_n)) begin
      @(negedge clk_mgmt);
    end
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1;
    request_time = $realtime;
    if (write) begin
      model.write_begin(addr, data);
    end else begin
      model.read_begin(addr);
    end

    waited = 0;
    forever begin
      @(negedge clk_mgmt);
      if (reg_ack) begin
        acked = 1;
        rdata = reg_rdata;
        ack_time = $realtime;
        ack_in_core_reset = core_phase != CORE_RUN;
        break;
      end
      if (abort_on_mgmt_reset && mgmt_phase == MGMT_IN_RESET) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        model.fail($sformatf("no reg_ack for the %s of 0x%04h", write ? "write" : "read", addr));
        break;
      end
    end

    if (write) begin
      outcome = acked ? WRITE_DONE : WRITE_UNRESOLVED;
      if (acked && sweep_rules && sweep_fall_time < ack_time
          && ack_time - mgmt_period / 2.0 < sweep_fall_time + real'(CORE_RESET_DELAY + 1) * core_period) begin
        outcome = WRITE_UNRESOLVED;
      end
      model.write_end(outcome);
    end else if (acked) begin
      void'(model.read_end(rdata));
    end else begin
      model.read_cancel();
    end

    // drop the request in the cycle after the acknowledge
    if (acked) begin
      @(negedge clk_mgmt);
    end
    reg_req = 0;
    if (idle_noise) begin
      reg_we = 1'($urandom);
      reg_addr = 16'($urandom);
      reg_wdata = $urandom;
    end
    @(negedge clk_mgmt);
  endtask

  task automatic reg_write(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit acked;
    reg_access(1, addr, data, rdata, acked);
  endtask

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] data);
    bit acked;
    reg_access(0, addr, '0, data, acked);
  endtask

  task automatic reg_check(input bit [15:0] addr);
    bit [31:0] data;
    reg_read(addr, data);
  endtask

  task automatic write_select(input int entry, input sel_t sel);
    reg_write(ADDR_SEL + 16'(8 * entry), sel[31:0]);
    reg_write(ADDR_SEL + 16'(8 * entry + 4), {16'h0, sel[47:32]});
  endtask

  task automatic write_program(input int prog, input int passes, input bit enable);
    reg_write(ADDR_PROG_CTRL + 16'(4 * prog), {26'h0, 2'(passes - 1), 3'b000, enable});
  endtask

  task automatic configure(input int passes [NUM_PROGS], input bit [31:0] quantum);
    for (int prog = 0; prog < NUM_PROGS; prog++) begin
      for (int pass = 0; pass < passes[prog]; pass++) begin
        write_select(prog * NUM_PASSES + pass, random_select());
      end
    end
    for (int prog = 0; prog < NUM_PROGS; prog++) begin
      write_program(prog, passes[prog], 1);
    end
    reg_write(ADDR_QUANTUM, quantum);
  endtask

  task automatic check_counters();
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      reg_check(ADDR_ADMITTED + 16'(4 * index));
    end
  endtask

  task automatic check_inflight();
    for (int prog = 0; prog < NUM_PROGS; prog++) begin
      reg_check(ADDR_INFLIGHT + 16'(4 * prog));
    end
  endtask

  // sequencing

  task automatic run_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_core_running();
    while (core_phase != CORE_RUN || !core_powered) begin
      @(negedge clk_core);
    end
  endtask

  task automatic power_up();
    rst_core_n = 0;
    rst_mgmt_n = 0;
    run_cycles(40);
    rst_core_n = 1;
    run_cycles(9);
    rst_mgmt_n = 1;
    wait_core_running();
  endtask

  task automatic core_reset(input int length);
    @(negedge clk_core);
    rst_core_n = 0;
    run_cycles(length);
    rst_core_n = 1;
    wait_core_running();
  endtask

  // Stop the parser, let every header leave, then check the block's own account.
  task automatic wait_idle();
    int waited;
    waited = 0;
    while (!model.idle() && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    model.check_drained();
  endtask

  task automatic drain_and_check();
    parser_enable = 0;
    wait_idle();
    run_cycles(64);
    reg_check(ADDR_STATUS);
    check_inflight();
    check_counters();
  endtask

  task automatic finish_run();
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic print_rate(input string figure, input real minimum);
    real rate;
    rate = measure_cycles == 0 ? 0.0 : real'(figure == "two_pass_new_per_cycle" ? measure_new : measure_launches) / real'(measure_cycles);
    $display("FIGURE %s %0.3f", figure, rate);
    if (measure_cycles == 0 || rate < minimum) begin
      model.fail($sformatf("%s is %0.3f over %0d cycles, below %0.2f", figure, rate, measure_cycles, minimum));
    end
  endtask

  task automatic measure(input int windows, input int window);
    measure_cycles = 0;
    measure_launches = 0;
    measure_new = 0;
    @(negedge clk_core);
    measure_on = 1;
    run_cycles(windows * window);
    measure_on = 0;
  endtask

  // tests

  task automatic test_workload();
    int passes [NUM_PROGS] = '{1, 2, 3, 4, 1, 2, 3, 4};
    power_up();
    configure(passes, 32'h0000_0302);
    parser_enable = 1;
    run_cycles(400);
    measure(14, 256);
    print_rate("admitted_per_cycle", 1.0);
    drain_and_check();
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_two_pass();
    int passes [NUM_PROGS] = '{2, 2, 2, 2, 2, 2, 2, 2};
    power_up();
    configure(passes, QUANTUM_RESET);
    parser_enable = 1;
    run_cycles(400);
    measure(6, 500);
    print_rate("two_pass_new_per_cycle", 0.5);
    drain_and_check();
  endtask

  task automatic test_empty_queue();
    int passes [NUM_PROGS] = '{1, 1, 1, 1, 1, 1, 2, 4};
    power_up();
    configure(passes, QUANTUM_RESET);

    // A multi-pass header now and then among single-pass ones, with the
    // parser always valid, then half the time, then with nothing else.
    program_weight = '{10, 10, 10, 10, 10, 10, 0, 0};
    parser_enable = 1;
    for (int round = 0; round < 60; round++) begin
      forced_program = round % 2 == 0 ? 6 : 7;
      if (round < 40) begin
        parser_percent = round < 20 ? 100 : 40;
        run_cycles(random_range(70, 79));
      end else begin
        parser_percent = 100;
        run_cycles(1);
        parser_percent = 0;
        run_cycles(random_range(130, 139));
      end
    end
    $display("FIGURE empty_queue_recirc_cycles %0d", empty_queue_worst);
    $display("INFO %0d returns into an empty queue", empty_queue_samples);
    if (empty_queue_samples < 40) begin
      model.fail($sformatf("only %0d returns into an empty queue were seen", empty_queue_samples));
    end
    if (empty_queue_worst > 4) begin
      model.fail($sformatf("a return into an empty queue took %0d cycles to stage 0, more than 4", empty_queue_worst));
    end
    drain_and_check();
  endtask

  task automatic test_dp_stall();
    int passes [NUM_PROGS] = '{1, 2, 1, 3, 1, 2, 4, 1};
    ready_mode_e modes [6] = '{READY_TWO_OF_THREE, READY_RANDOM, READY_SINGLE_STALLS, READY_LONG_STALLS, READY_ALTERNATE, READY_RANDOM};
    power_up();
    configure(passes, QUANTUM_RESET);
    parser_enable = 1;
    parser_fickle = 1;
    idle_noise = 1;
    ready_percent = 70;
    ready_measure_on = 1;
    foreach (modes[index]) begin
      ready_mode = modes[index];
      run_cycles(600);
    end
    ready_mode = READY_ALWAYS;
    ready_measure_on = 0;
    $display("INFO %0d of %0d ready cycles took a header", ready_takes, ready_cycles);
    drain_and_check();
  endtask

  task automatic test_errors();
    int passes [NUM_PROGS] = '{1, 2, 3, 4, 1, 2, 3, 4};
    power_up();
    configure(passes, QUANTUM_RESET);
    parser_enable = 1;
    parser_percent = 60;
    parser_fickle = 1;
    idle_noise = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    overrun_percent = 10;
    early_percent = 5;
    inject_percent = 40;
    run_cycles(1200);

    // Credits beyond the count: absorbed while the count is below its
    // ceiling, and each counted once the count would pass it.
    extra_credits = 3;
    run_cycles(1300);
    drain_and_check();

    // credits beyond the count, and more bad returns, on an idle block
    extra_credits = 5;
    run_cycles(100);
    inject_percent = 0;
    run_cycles(10);
    reg_check(ADDR_STATUS);
    check_counters();
    if (model.counter_lo[CREDIT_OVERFLOW] != 8 || model.counter_lo[PASS_OVERRUN] == 0 || model.counter_lo[RETURN_DROPPED] < 50) begin
      model.fail("the error run did not produce its errors");
    end
  endtask

  task automatic test_core_reset();
    int passes [NUM_PROGS] = '{1, 2, 3, 4, 2, 1, 3, 2};
    power_up();
    configure(passes, 32'h0000_0203);
    reg_write(ADDR_SEL + 16'(8 * 30), 32'hCAFE_F00D);

    // pipeline left running: old headers and credits arrive in the drain window
    credit_delay_max = 30;
    pipeline_follows_reset = 0;
    parser_enable = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    run_cycles(1200);
    fork
      core_reset(6);
      begin
        // first access in the first cycle after the reset ends
        while (core_phase != CORE_IN_RESET) begin
          @(negedge clk_core);
        end
        wait_core_running();
        reg_write(ADDR_SEL + 16'(8 * 30 + 4), 32'h0000_1234);
        reg_check(ADDR_STATUS);
      end
    join
    parser_enable = 0;
    reg_check(ADDR_SEL + 16'(8 * 30));
    reg_check(ADDR_SEL + 16'(8 * 30 + 4));
    check_registers_default();

    // More resets at random points, with the pipeline reset too in every
    // other one. The pass counts are written in each drain window, before
    // any header is admitted.
    write_program(1, 3, 1);
    write_program(2, 2, 1);
    for (int round = 0; round < 4; round++) begin
      pipeline_follows_reset = round % 2 == 1;
      ready_mode = round % 2 == 0 ? READY_LONG_STALLS : READY_RANDOM;
      parser_enable = 1;
      run_cycles(random_range(300, 500));
      core_reset(random_range(4, 20));
      write_program(1, 3, 1);
      write_program(2, 2, 1);
      reg_check(ADDR_STATUS);
      check_counters();
    end
    ready_mode = READY_RANDOM;
    parser_enable = 1;
    run_cycles(600);
    drain_and_check();
  endtask

  // Every register except the staged entry 30 against its default.
  task automatic check_registers_default();
    reg_check(ADDR_QUANTUM);
    for (int prog = 0; prog < NUM_PROGS; prog++) begin
      reg_check(ADDR_PROG_CTRL + 16'(4 * prog));
    end
    check_inflight();
    check_counters();
    for (int entry = 0; entry < NUM_PROGS * NUM_PASSES; entry++) begin
      if (entry != 30) begin
        reg_check(ADDR_SEL + 16'(8 * entry));
        reg_check(ADDR_SEL + 16'(8 * entry + 4));
      end
    end
    reg_check(ADDR_STATUS);
  endtask

  task automatic test_mgmt_reset();
    int passes [NUM_PROGS] = '{2, 1, 3, 2, 4, 1, 2, 1};
    bit [31:0] data;
    bit acked;
    int kind;
    real offset;
    int pulse;
    power_up();
    configure(passes, QUANTUM_RESET);
    program_weight = '{10, 10, 10, 10, 10, 10, 10, 0};
    parser_enable = 1;
    parser_percent = 70;
    ready_mode = READY_RANDOM;
    ready_percent = 90;

    for (int trial = 0; trial < 16; trial++) begin
      kind = trial % 4;
      offset = 1.7 + 2.9 * trial;
      pulse = 3 + trial % 3;
      if (kind == 0) begin
        reg_write(ADDR_SEL + 16'(8 * 28), $urandom);
      end
      abort_on_mgmt_reset = kind != 3;
      fork
        begin
          case (kind)
            0: reg_access(1, ADDR_SEL + 16'(8 * 28 + 4), {16'h0, 16'($urandom)}, data, acked);
            1: reg_access(1, ADDR_QUANTUM, {16'h0, 16'($urandom)}, data, acked);
            2: reg_access(0, ADDR_ADMITTED, '0, data, acked);
            default: reg_access(1, ADDR_PROG_CTRL + 16'(4 * 7), {26'h0, 2'($urandom), 4'b0001}, data, acked);
          endcase
        end
        begin
          @(negedge clk_mgmt);
          #(offset);
          rst_mgmt_n = 0;
          #(pulse * mgmt_period);
          rst_mgmt_n = 1;
        end
      join
      abort_on_mgmt_reset = 0;

      // Access in the first cycle after the reset ends, which also settles
      // the one in flight. The driver raises it at the next falling edge.
      while (mgmt_phase != MGMT_RUN && !(mgmt_phase == MGMT_IN_RESET && mgmt_rise_edge >= 0)) begin
        @(negedge clk_mgmt);
      end
      case (kind)
        0: begin
          reg_check(ADDR_SEL + 16'(8 * 28));
          reg_check(ADDR_SEL + 16'(8 * 28 + 4));
        end
        1: reg_check(ADDR_QUANTUM);
        2: reg_check(ADDR_ADMITTED);
        default: reg_check(ADDR_PROG_CTRL + 16'(4 * 7));
      endcase
      run_cycles(random_range(20, 60));
    end

    // registers kept their values
    reg_check(ADDR_QUANTUM);
    for (int prog = 0; prog < NUM_PROGS; prog++) begin
      reg_check(ADDR_PROG_CTRL + 16'(4 * prog));
    end
    for (int entry = 0; entry < 8; entry++) begin
      reg_check(ADDR_SEL + 16'(8 * entry));
      reg_check(ADDR_SEL + 16'(8 * entry + 4));
    end
    check_counters();
    drain_and_check();
  endtask

  task automatic test_registers();
    int passes [NUM_PROGS] = '{1, 2, 3, 4, 2, 3, 2, 1};
    bit [15:0] unmapped [12] = '{16'h0008, 16'h000C, 16'h0030, 16'h003C, 16'h0060, 16'h007C,
                                 16'h0098, 16'h00FC, 16'h0200, 16'h1000, 16'h8100, 16'hFFFC};
    bit [31:0] data;
    int waited;
    int unsigned waiting_serial;
    int new_passes;

    // reset values, in the drain window first
    power_up();
    reg_check(ADDR_STATUS);
    check_registers_default();
    reg_check(ADDR_SEL + 16'(8 * 30));
    reg_check(ADDR_SEL + 16'(8 * 30 + 4));
    foreach (unmapped[index]) begin
      reg_check(unmapped[index]);
    end

    // read and write, with reserved bits
    reg_write(ADDR_QUANTUM, $urandom);
    reg_check(ADDR_QUANTUM);
    reg_write(ADDR_QUANTUM | 16'h0003, 32'hFFFF_FFFF);
    reg_check(ADDR_QUANTUM | 16'h0001);
    for (int prog = 0; prog < NUM_PROGS; prog++) begin
      reg_write(ADDR_PROG_CTRL + 16'(4 * prog), $urandom);
      reg_check(ADDR_PROG_CTRL + 16'(4 * prog));
    end

    // read-only and unmapped writes are ignored
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int prog = 0; prog < NUM_PROGS; prog += 3) begin
      reg_write(ADDR_INFLIGHT + 16'(4 * prog), $urandom);
    end
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      reg_write(ADDR_ADMITTED + 16'(4 * index), $urandom);
    end
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], $urandom);
    end
    reg_check(ADDR_STATUS);
    check_inflight();
    check_counters();
    foreach (unmapped[index]) begin
      reg_check(unmapped[index]);
    end
    reg_check(ADDR_QUANTUM);

    // fold-map staging: reads return the committed entry, the high word commits
    reg_write(ADDR_SEL + 16'(8 * 5), 32'h1111_2222);
    reg_check(ADDR_SEL + 16'(8 * 5));
    reg_write(ADDR_SEL + 16'(8 * 5), 32'h3333_4444);
    reg_write(ADDR_SEL + 16'(8 * 5 + 4), 32'hFFFF_5555);
    reg_check(ADDR_SEL + 16'(8 * 5));
    reg_check(ADDR_SEL + 16'(8 * 5 + 4));
    reg_write(ADDR_SEL + 16'(8 * 9), 32'h6666_7777);
    reg_write(ADDR_SEL + 16'(8 * 10 + 4), 32'h0000_8888);
    reg_check(ADDR_SEL + 16'(8 * 9));
    reg_check(ADDR_SEL + 16'(8 * 9 + 4));
    reg_check(ADDR_SEL + 16'(8 * 10));
    reg_check(ADDR_SEL + 16'(8 * 10 + 4));

    // every entry written and read back
    configure(passes, QUANTUM_RESET);
    for (int entry = 0; entry < NUM_PROGS * NUM_PASSES; entry++) begin
      reg_check(ADDR_SEL + 16'(8 * entry));
      reg_check(ADDR_SEL + 16'(8 * entry + 4));
    end

    // counters as they count
    parser_enable = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    run_cycles(300);
    check_counters();
    reg_check(ADDR_STATUS);
    check_inflight();

    // reprogram program 5 under traffic
    write_program(5, 3, 0);
    waited = 0;
    do begin
      reg_read(ADDR_INFLIGHT + 16'(4 * 5), data);
      waited++;
    end while (data != 0 && waited < 100);
    for (int pass = 0; pass < NUM_PASSES; pass++) begin
      write_select(5 * NUM_PASSES + pass, random_select());
    end
    write_program(5, 2, 0);
    write_program(5, 2, 1);
    run_cycles(200);

    // a header of program 3 waits at the parser head while program 3 changes
    program_weight = '{1, 1, 1, 0, 1, 1, 1, 1};
    run_cycles(200);
    write_program(3, 4, 0);
    forced_program = 3;
    waiting_serial = next_serial;
    waited = 0;
    do begin
      reg_read(ADDR_INFLIGHT + 16'(4 * 3), data);
      waited++;
    end while (data != 0 && waited < 100);
    new_passes = 2;
    for (int pass = 0; pass < NUM_PASSES; pass++) begin
      write_select(3 * NUM_PASSES + pass, random_select());
    end
    write_program(3, new_passes, 0);
    if (model.parser_queue.size() == 0 || serial_of(model.parser_queue[0]) != waiting_serial
        || model.tag_of_serial.exists(waiting_serial)) begin
      model.fail("the program 3 header was not waiting at the parser head");
    end
    write_program(3, new_passes, 1);
    run_cycles(20);
    if (!model.tag_of_serial.exists(waiting_serial) || model.tag_passes[model.tag_of_serial[waiting_serial]] != new_passes) begin
      model.fail("the waiting program 3 header was not admitted with the new pass count");
    end
    program_weight = '{1, 1, 1, 1, 1, 1, 1, 1};
    run_cycles(300);
    check_counters();
    drain_and_check();
  endtask

  task automatic test_hot_classes();
    int passes [NUM_PROGS] = '{1, 2, 3, 4, 1, 2, 4, 3};
    power_up();
    configure(passes, 32'h0000_0201);
    class_mode = CLASS_HOT;
    hot_class = '{3, 9, 14};
    hot_percent = 85;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    parser_enable = 1;
    run_cycles(1500);

    // every header in one class
    class_mode = CLASS_SINGLE;
    single_class = 11;
    ready_mode = READY_ALWAYS;
    program_weight = '{20, 5, 0, 0, 20, 5, 0, 0};
    run_cycles(300);
    ready_measure_on = 1;
    ready_cycles = 0;
    ready_takes = 0;
    run_cycles(800);
    ready_measure_on = 0;
    $display("INFO one class: %0d headers in %0d ready cycles", ready_takes, ready_cycles);
    program_weight = '{1, 1, 1, 1, 1, 1, 1, 1};
    ready_mode = READY_RANDOM;
    run_cycles(400);
    drain_and_check();
  endtask

  task automatic test_quanta();
    int passes [NUM_PROGS] = '{2, 2, 2, 2, 2, 2, 2, 2};
    power_up();
    configure(passes, 32'h0000_0103);
    contest_share(7, 0.75);

    // a zero quantum counts as one
    reg_write(ADDR_QUANTUM, 32'h0000_0000);
    contest_share(3, 0.5);
    drain_and_check();
  endtask

  // Two passes at a 3:1 quantum use up the tags within about 150 cycles,
  // after which the parser only gets freed tags. So the parser runs in
  // bursts, each from an empty block, and the contest is measured in each.
  task automatic contest_share(input int bursts, input real expected);
    real share;
    contested = 0;
    contested_parser = 0;
    repeat (bursts) begin
      parser_enable = 1;
      run_cycles(200);
      parser_enable = 0;
      run_cycles(200);
    end
    share = contested == 0 ? 0.0 : real'(contested_parser) / real'(contested);
    $display("INFO parser won %0d of %0d contested slots (%0.3f)", contested_parser, contested, share);
    if (contested < 40 * bursts || share < expected - 0.04 || share > expected + 0.04) begin
      model.fail($sformatf("parser share of contested slots %0.3f over %0d, expected %0.2f", share, contested, expected));
    end
  endtask

  task automatic test_core_reset_access();
    int passes [NUM_PROGS] = '{1, 2, 3, 1, 2, 4, 1, 2};
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] data;
    bit [31:0] readback;
    bit acked;
    bit write;
    real offset;
    real fall_at;
    real rise_at;
    realtime sweep_request_time;
    realtime sweep_ack_time;
    int cycles_ahead;
    power_up();
    write_program(1, 3, 1);

    // light traffic, so that each reset also lands on headers in flight
    parser_enable = 1;
    parser_percent = 50;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    sweep_rules = 1;
    for (int trial = 0; trial < 56; trial++) begin
      write = trial % 2 == 1;
      offset = -12.0 + 0.87 * trial;
      old_value = {16'h0, 16'($urandom)} | 32'h0000_0200;
      new_value = {16'h0, 16'($urandom)} | 32'h0000_0400;
      sweep_fall_time = 1.0e9;
      reg_write(ADDR_QUANTUM, old_value);
      cycles_ahead = offset < 0.0 ? 2 + int'((-offset) / mgmt_period) : 1;

      @(negedge clk_mgmt);
      fall_at = $realtime + cycles_ahead * mgmt_period + offset;

      // keep the reset pin away from the sampling edge of clk_core
      fall_at = clear_of_core_edge(fall_at);
      rise_at = clear_of_core_edge(fall_at + (5.3 + trial % 5) * core_period);
      sweep_fall_time = fall_at;
      fork
        begin
          repeat (cycles_ahead - 1) @(negedge clk_mgmt);
          reg_access(write, ADDR_QUANTUM, new_value, data, acked);
        end
        begin
          #(fall_at - $realtime);
          rst_core_n = 0;
          #(rise_at - $realtime);
          rst_core_n = 1;
        end
      join
      wait_core_running();
      run_cycles(40);
      sweep_request_time = request_time;
      sweep_ack_time = ack_time;

      if (!write) begin
        if (data != old_value && data != QUANTUM_RESET) begin
          model.fail($sformatf("read during a core reset returned %h, neither %h nor the reset value", data, old_value));
        end
        if (acked && ack_in_core_reset && data != old_value) begin
          model.fail("read acknowledged during the core reset did not return the value before it");
        end
        if (sweep_request_time >= fall_at + real'(CORE_RESET_DELAY + 1) * core_period && data != QUANTUM_RESET) begin
          model.fail("read requested in the core reset did not see the reset value");
        end
      end
      reg_read(ADDR_QUANTUM, readback);
      if (write && sweep_request_time >= fall_at + real'(CORE_RESET_DELAY + 1) * core_period && readback != new_value) begin
        model.fail("write requested in the core reset was acknowledged but not performed");
      end
      if (write && acked && sweep_ack_time - mgmt_period / 2.0 >= fall_at + real'(CORE_RESET_DELAY + 1) * core_period
          && readback != new_value) begin
        model.fail($sformatf("write acknowledged %0.1f ns after the core reset pin fell is not in effect after the reset",
                             sweep_ack_time - mgmt_period / 2.0 - fall_at));
      end

      // still inside the drain window, so no header sees the change
      write_program(1, 3, 1);
      run_cycles(random_range(150, 250));
    end
    sweep_rules = 0;

    parser_enable = 0;
    wait_idle();
    configure(passes, QUANTUM_RESET);
    parser_enable = 1;
    parser_percent = 100;
    ready_percent = 90;
    run_cycles(1200);
    drain_and_check();
  endtask

  // directed sequences

  function automatic hdr_t planned_header(int prog, int cls);
    hdr_t hdr;
    hdr = random_header();
    hdr[2:0] = 3'(prog);
    if (cls >= 0) begin
      hdr = steer_class(hdr, cls);
    end
    hdr[SERIAL_LSB +: 32] = next_serial;
    next_serial++;
    return hdr;
  endfunction

  function automatic void plan_return_at(int unsigned at, return_t value);
    if (return_plan.exists(at) || at < cycle + 2) begin
      model.fail($sformatf("bench error: no room for a planned return at edge %0d", at));
    end
    return_plan[at] = value;
  endfunction

  function automatic int unsigned plan_return(return_t value);
    int unsigned at;
    at = cycle + 2;
    while (return_plan.exists(at)) begin
      at++;
    end
    return_plan[at] = value;
    return at;
  endfunction

  // held return, recirc kept if negative
  function automatic return_t take_held(int tag, int recirc);
    return_t value;
    if (!held_return.exists(tag)) begin
      model.fail($sformatf("bench error: no return held for tag %0d", tag));
      return value;
    end
    value = held_return[tag];
    held_return.delete(tag);
    if (recirc >= 0) begin
      value.recirc = recirc != 0;
    end
    return value;
  endfunction

  function automatic int unsigned send_held(int tag, int recirc);
    return plan_return(take_held(tag, recirc));
  endfunction

  function automatic int sends_of_serial(int unsigned serial, int first_entry);
    int sends;
    sends = 0;
    for (int entry = first_entry; entry < launch_log.size(); entry++) begin
      sends += launch_log[entry].serial == serial;
    end
    return sends;
  endfunction

  function automatic int sends_of_tag(int tag, int first_entry);
    int sends;
    sends = 0;
    for (int entry = first_entry; entry < launch_log.size(); entry++) begin
      sends += launch_log[entry].tag == tag;
    end
    return sends;
  endfunction

  function automatic int delivery_of(int unsigned serial, int first_entry);
    for (int entry = first_entry; entry < delivered_log.size(); entry++) begin
      if (serial_of(delivered_log[entry]) == serial) begin
        return entry;
      end
    end
    return -1;
  endfunction

  function automatic int deliveries_of(int unsigned serial, int first_entry);
    int found;
    found = 0;
    for (int entry = first_entry; entry < delivered_log.size(); entry++) begin
      found += serial_of(delivered_log[entry]) == serial;
    end
    return found;
  endfunction

  function automatic bit credits_home();
    if (model.credits != S0_CREDITS || credit_backlog != 0) begin
      return 0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (credit_due[slot] != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_cycle(input int unsigned at);
    while (cycle < at) begin
      @(negedge clk_core);
    end
  endtask

  task automatic wait_credits_home();
    int waited;
    waited = 0;
    while (!credits_home() && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    if (!credits_home()) begin
      model.fail("stage-0 credits did not come back");
    end
  endtask

  task automatic wait_admitted(input hdr_t hdr, output int tag);
    int waited;
    waited = 0;
    tag = -1;
    while (!model.tag_of_serial.exists(serial_of(hdr)) && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    if (!model.tag_of_serial.exists(serial_of(hdr))) begin
      model.fail($sformatf("header %0d was not admitted", serial_of(hdr)));
      return;
    end
    tag = model.tag_of_serial[serial_of(hdr)];
  endtask

  // until that pass's return is held
  task automatic wait_sent(input int tag, input int pass);
    int waited;
    waited = 0;
    while (!(held_return.exists(tag) && held_return[tag].pass == pass) && waited < 300) begin
      @(negedge clk_core);
      waited++;
    end
    if (!(held_return.exists(tag) && held_return[tag].pass == pass)) begin
      model.fail($sformatf("tag %0d was not sent with pass %0d", tag, pass));
    end
  endtask

  task automatic wait_delivered(input int unsigned serial, input int first_entry, input int times);
    int waited;
    waited = 0;
    while (deliveries_of(serial, first_entry) < times && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    if (deliveries_of(serial, first_entry) < times) begin
      model.fail($sformatf("header %0d was not delivered", serial));
    end
  endtask

  // One header through the block on its own. The pipeline asks for
  // passes_wanted passes, and the block decides how many it takes.
  task automatic single_header(input hdr_t hdr, input int passes_wanted, output int tag);
    int unsigned at;
    int pass;
    int first_delivery;
    first_delivery = delivered_log.size();
    parser_plan.push_back(hdr);
    wait_admitted(hdr, tag);
    if (tag < 0) begin
      return;
    end
    pass = 0;
    forever begin
      wait_sent(tag, pass);
      at = send_held(tag, int'(pass + 1 < passes_wanted));
      wait_cycle(at + 1);
      if (model.tag_state[tag] != TAG_QUEUED) begin
        break;
      end
      pass++;
    end
    wait_delivered(serial_of(hdr), first_delivery, 1);
  endtask

  task automatic read_value(input bit [15:0] addr, output longint value);
    bit [31:0] data;
    reg_read(addr, data);
    value = longint'(data);
  endtask

  task automatic mark_counters();
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      read_value(ADDR_ADMITTED + 16'(4 * index), counter_mark[index]);
    end
  endtask

  task automatic expect_counter(input counter_e which, input longint delta, input string label);
    longint value;
    read_value(ADDR_ADMITTED + 16'(4 * int'(which)), value);
    if (value - counter_mark[which] != delta) begin
      model.fail($sformatf("%s: %s rose by %0d, expected %0d", label, which.name(), value - counter_mark[which], delta));
    end
  endtask

  task automatic expect_register(input bit [15:0] addr, input bit [31:0] mask, input bit [31:0] expected, input string label);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != expected) begin
      model.fail($sformatf("%s: register 0x%04h reads %h, expected %h under mask %h", label, addr, data, expected, mask));
    end
  endtask

  // duplicate of an earlier pass
  task automatic case_duplicate_pass();
    hdr_t hdr;
    int tag;
    int first_launch;
    int first_delivery;
    int found;
    return_t first;
    return_t last;
    write_program(0, 2, 1);
    mark_counters();
    first_launch = launch_log.size();
    first_delivery = delivered_log.size();

    hdr = planned_header(0, -1);
    parser_plan.push_back(hdr);
    wait_admitted(hdr, tag);
    wait_sent(tag, 0);
    first = take_held(tag, 1);
    void'(plan_return(first));
    wait_sent(tag, 1);

    // copy, then the pass-1 return
    void'(plan_return(first));
    run_cycles(12);
    last = take_held(tag, 0);
    void'(plan_return(last));
    wait_delivered(serial_of(hdr), first_delivery, 1);
    run_cycles(30);

    if (sends_of_tag(tag, first_launch) != 2 || launch_log[first_launch + 1].pass != 1) begin
      model.fail($sformatf("duplicate pass: tag %0d sent %0d times, expected pass 0 and pass 1 only", tag, sends_of_tag(tag, first_launch)));
    end
    found = delivery_of(serial_of(hdr), first_delivery);
    if (deliveries_of(serial_of(hdr), first_delivery) != 1 || found < 0 || delivered_log[found] != last.hdr) begin
      model.fail("duplicate pass: the header was not delivered once with its pass-1 return");
    end
    expect_counter(RETURN_DROPPED, 1, "duplicate pass");
    expect_counter(RECIRCULATED, 1, "duplicate pass");
    expect_counter(DELIVERED, 1, "duplicate pass");
  endtask

  // A return carrying an older header's payload lands on a reused tag
  // before that tag's own return. The block cannot tell, so the newer
  // header leaves with the copy and its own return is dropped.
  task automatic case_reused_tag();
    hdr_t first;
    hdr_t second;
    hdr_t third;
    int first_tag;
    int second_tag;
    int third_tag;
    int cls;
    int first_delivery;
    int copy_at;
    int third_at;
    return_t copy;
    write_program(0, 1, 1);
    mark_counters();

    first = planned_header(0, -1);
    first_delivery = delivered_log.size();
    parser_plan.push_back(first);
    wait_admitted(first, first_tag);
    wait_sent(first_tag, 0);
    copy = take_held(first_tag, -1);
    void'(plan_return(copy));
    wait_delivered(serial_of(first), first_delivery, 1);

    cls = random_range(0, NUM_CLASSES - 1);
    second = planned_header(0, cls);
    third = planned_header(0, cls);
    first_delivery = delivered_log.size();
    parser_plan.push_back(second);
    parser_plan.push_back(third);
    wait_admitted(second, second_tag);
    wait_admitted(third, third_tag);
    wait_sent(third_tag, 0);
    $display("INFO reused tag: first header on tag %0d, second on tag %0d", first_tag, second_tag);

    // younger one finishes first
    void'(send_held(third_tag, -1));
    run_cycles(30);
    if (delivered_log.size() != first_delivery) begin
      model.fail("reused tag: a header left ahead of the older one of its class");
    end

    copy.tag = second_tag;
    copy.pass = 0;
    copy.prog = 0;
    void'(plan_return(copy));
    wait_delivered(serial_of(third), first_delivery, 1);
    run_cycles(10);

    // its own return, now late
    void'(send_held(second_tag, -1));
    run_cycles(30);

    copy_at = delivery_of(serial_of(first), first_delivery);
    third_at = delivery_of(serial_of(third), first_delivery);
    if (delivered_log.size() != first_delivery + 2 || copy_at < 0 || third_at < copy_at
        || delivered_log[copy_at] != copy.hdr || deliveries_of(serial_of(second), first_delivery) != 0) begin
      model.fail("reused tag: expected the copied payload once, then the younger header, and nothing else");
    end
    expect_counter(RETURN_DROPPED, 1, "reused tag");
    expect_counter(DELIVERED, 3, "reused tag");
    expect_register(ADDR_STATUS, 32'h0000_FF00, 32'h0000_8000, "reused tag, free tags");
    expect_register(ADDR_INFLIGHT, 32'hFFFF_FFFF, 32'h0, "reused tag, program 0 in flight");
  endtask

  // returns and credits in the drain window
  task automatic case_drain_window();
    hdr_t piped;
    hdr_t staged;
    hdr_t fresh;
    int piped_tag;
    int staged_tag;
    int fresh_tag;
    int first_delivery;
    first_delivery = delivered_log.size();
    wait_credits_home();

    piped = planned_header(0, -1);
    parser_plan.push_back(piped);
    wait_admitted(piped, piped_tag);
    wait_credits_home();
    credits_held = 1;
    staged = planned_header(0, -1);
    parser_plan.push_back(staged);
    wait_admitted(staged, staged_tag);
    run_cycles(10);
    if (credit_backlog != 1 || held_return.size() != 2) begin
      model.fail("bench error: drain window case did not set up one held credit and two held returns");
    end

    core_reset(6);
    run_cycles(40);
    credits_held = 0;
    run_cycles(20);
    void'(send_held(piped_tag, -1));
    run_cycles(30);
    void'(send_held(staged_tag, -1));
    wait_cycle(reset_end_edge + DRAIN_CYCLES + 16);

    expect_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0010_8000, "drain window, credits after the window");
    expect_register(ADDR_RETURN_DROPPED, 32'hFFFF_FFFF, 32'd2, "drain window, returns dropped");
    expect_register(ADDR_CREDIT_OVERFLOW, 32'hFFFF_FFFF, 32'd0, "drain window, credit overflow");

    fresh = planned_header(0, -1);
    single_header(fresh, 1, fresh_tag);
    run_cycles(20);
    if (deliveries_of(serial_of(piped), first_delivery) != 0 || deliveries_of(serial_of(staged), first_delivery) != 0) begin
      model.fail("drain window: a header sent before the core reset reached the deparser");
    end
  endtask

  // program disabled with a header queued
  task automatic case_disabled_in_queue();
    hdr_t flow [3];
    int flow_tag [3];
    hdr_t filler [13];
    int filler_tag [13];
    hdr_t late;
    int late_tag;
    int cls;
    int first_launch;
    int first_delivery;
    int position [3];
    bit sent_disabled;
    write_select(1 * NUM_PASSES, random_select());
    write_select(1 * NUM_PASSES + 1, random_select());
    write_program(1, 2, 1);
    wait_credits_home();
    first_launch = launch_log.size();
    first_delivery = delivered_log.size();

    // one flow, then fillers to use every credit
    credits_held = 1;
    cls = random_range(0, NUM_CLASSES - 1);
    flow[0] = planned_header(1, cls);
    for (int index = 1; index < 3; index++) begin
      flow[index] = planned_header(1, -1);
      flow[index][135:32] = flow[0][135:32];
    end
    foreach (flow[index]) begin
      parser_plan.push_back(flow[index]);
    end
    foreach (filler[index]) begin
      filler[index] = planned_header(0, (cls + 1 + random_range(0, NUM_CLASSES - 2)) % NUM_CLASSES);
      parser_plan.push_back(filler[index]);
    end
    foreach (flow[index]) begin
      wait_admitted(flow[index], flow_tag[index]);
    end
    foreach (filler[index]) begin
      wait_admitted(filler[index], filler_tag[index]);
    end
    run_cycles(4);
    if (model.credits != 0) begin
      model.fail("bench error: stage-0 credits left after sixteen sends");
    end

    void'(send_held(flow_tag[0], 1));
    void'(send_held(flow_tag[1], 0));
    void'(send_held(flow_tag[2], 0));
    foreach (filler[index]) begin
      void'(send_held(filler_tag[index], -1));
    end
    run_cycles(40);
    if (sends_of_tag(flow_tag[0], first_launch) != 1 || deliveries_of(serial_of(flow[1]), first_delivery) != 0) begin
      model.fail("disabled program: the oldest header did not wait in the queue with the others behind it");
    end

    write_program(1, 2, 0);
    credits_held = 0;
    wait_sent(flow_tag[0], 1);
    sent_disabled = !model.config_now.enable[1] && !model.alt_valid;
    void'(send_held(flow_tag[0], -1));
    wait_delivered(serial_of(flow[2]), first_delivery, 1);
    run_cycles(10);

    foreach (flow[index]) begin
      position[index] = delivery_of(serial_of(flow[index]), first_delivery);
    end
    if (!sent_disabled) begin
      model.fail("disabled program: the queued header was not sent while its program was disabled");
    end
    if (position[0] < 0 || position[1] < position[0] || position[2] < position[1]) begin
      model.fail($sformatf("disabled program: flow delivered at positions %0d %0d %0d", position[0], position[1], position[2]));
    end
    expect_register(ADDR_PROG_CTRL + 16'(4 * 1), 32'hFFFF_FFFF, 32'h0000_0010, "disabled program, PROG_CTRL");
    expect_register(ADDR_INFLIGHT + 16'(4 * 1), 32'hFFFF_FFFF, 32'h0, "disabled program, in flight");

    // new header waits for the enable
    late = planned_header(1, -1);
    parser_plan.push_back(late);
    run_cycles(60);
    if (model.tag_of_serial.exists(serial_of(late))) begin
      model.fail("disabled program: a new header was admitted");
    end
    write_program(1, 2, 1);
    wait_admitted(late, late_tag);
    if (late_tag >= 0) begin
      wait_sent(late_tag, 0);
      void'(send_held(late_tag, 1));
      wait_sent(late_tag, 1);
      void'(send_held(late_tag, 0));
      wait_delivered(serial_of(late), first_delivery, 1);
    end
  endtask

  // core reset during a program change
  task automatic case_reset_program_change();
    longint value;
    hdr_t hdr;
    int tag;
    int waited;
    int first_launch;
    write_program(1, 2, 0);
    waited = 0;
    do begin
      read_value(ADDR_INFLIGHT + 16'(4 * 1), value);
      waited++;
    end while (value != 0 && waited < 50);
    write_select(1 * NUM_PASSES, random_select() | 48'h1);
    write_select(1 * NUM_PASSES + 1, random_select() | 48'h1);
    core_reset(6);
    wait_cycle(reset_end_edge + DRAIN_CYCLES + 16);
    mark_counters();

    // reset setting, one pass
    first_launch = launch_log.size();
    for (int index = 0; index < 4; index++) begin
      hdr = planned_header(1, -1);
      single_header(hdr, 2, tag);
      if (sends_of_serial(serial_of(hdr), first_launch) != 1) begin
        model.fail($sformatf("reset program change: header %0d sent %0d times before the enable write, expected once",
                             serial_of(hdr), sends_of_serial(serial_of(hdr), first_launch)));
      end
    end
    expect_counter(PASS_OVERRUN, 4, "reset program change");

    // two passes after the enable write
    write_program(1, 2, 1);
    for (int index = 0; index < 4; index++) begin
      hdr = planned_header(1, -1);
      single_header(hdr, 2, tag);
      if (sends_of_serial(serial_of(hdr), first_launch) != 2) begin
        model.fail($sformatf("reset program change: header %0d sent %0d times after the enable write, expected twice",
                             serial_of(hdr), sends_of_serial(serial_of(hdr), first_launch)));
      end
    end
    for (int entry = first_launch; entry < launch_log.size(); entry++) begin
      if (launch_log[entry].sel != '0) begin
        model.fail($sformatf("reset program change: tag %0d pass %0d sent with select %h, expected zero",
                             launch_log[entry].tag, launch_log[entry].pass, launch_log[entry].sel));
      end
    end
    expect_counter(RECIRCULATED, 4, "reset program change");
    expect_counter(DELIVERED, 8, "reset program change");
    expect_counter(PASS_OVERRUN, 4, "reset program change");
  endtask

  // A return on a tag that is not outstanding, shaped like its last return,
  // so that only the outstanding bit can drop it.
  function automatic return_t stale_return(int tag);
    return_t value;
    value.hdr = random_header();
    value.hdr[SERIAL_LSB +: 32] = 32'hF000_0000 | 32'(random_range(0, 65535));
    value.meta = random_meta();
    value.pass = model.tag_pass[tag];
    value.prog = model.tag_prog[tag];
    value.tag = tag;
    value.recirc = 1'($urandom);
    return value;
  endfunction

  // Stale returns on a neighbour of each launched tag, from two edges before
  // the launch to three after. Each launch is set off by one credit so that
  // its edge and tag (the queue head) are known beforehand.
  task automatic stale_return_sweep();
    int keys [$];
    int launch;
    int target;
    int bit_index;
    int unsigned credit_at;
    int unsigned launch_at;
    int log_size;
    int stale_sent;
    int steps;
    int pairs;
    bit covered [7][2];
    for (int pass = 0; pass < NUM_PASSES; pass++) begin
      write_select(2 * NUM_PASSES + pass, random_select());
    end
    write_program(2, 4, 1);
    wait_credits_home();
    mark_counters();

    // 32 headers queued, no credit left
    for (int index = 0; index < 32; index++) begin
      parser_plan.push_back(planned_header(2, -1));
    end
    for (int waited = 0; waited < 200 && held_return.size() < 32; waited++) begin
      @(negedge clk_core);
    end
    wait_credits_home();
    credits_held = 1;
    foreach (held_return[tag]) begin
      keys.push_back(tag);
    end
    foreach (keys[index]) begin
      void'(send_held(keys[index], 1));
    end
    run_cycles(48);
    keys.delete();
    foreach (held_return[tag]) begin
      keys.push_back(tag);
    end
    foreach (keys[index]) begin
      void'(send_held(keys[index], 1));
    end
    run_cycles(24);
    if (model.recirc_queue.size() != 32 || model.credits != 0 || held_return.size() != 0) begin
      model.fail($sformatf("bench error: sweep set-up left %0d queued, %0d credits, %0d held",
                           model.recirc_queue.size(), model.credits, held_return.size()));
    end

    // each bit both ways first
    stale_sent = 0;
    steps = 0;
    while (model.recirc_queue.size() != 0 && steps < 60) begin
      launch = model.recirc_queue[0];
      bit_index = steps % 7;
      for (int candidate = 6; candidate >= 0; candidate--) begin
        if (!covered[candidate][(launch >> candidate) & 1]) begin
          bit_index = candidate;
        end
      end
      covered[bit_index][(launch >> bit_index) & 1] = 1;
      target = launch ^ (1 << bit_index);

      credit_at = cycle + 3;
      launch_at = credit_at + 2;
      credit_plan[credit_at] = 1;
      for (int offset = -2; offset <= 3; offset++) begin
        if (model.tag_state[target] != TAG_OUTSTANDING) begin
          plan_return_at(launch_at + offset, stale_return(target));
          stale_sent++;
        end
      end
      log_size = launch_log.size();
      wait_cycle(launch_at + 1);
      if (launch_log.size() != log_size + 1 || launch_log[log_size].at != launch_at || launch_log[log_size].tag != launch) begin
        model.fail($sformatf("stale sweep: expected tag %0d alone on stage 0 at edge %0d, two edges after its credit", launch, launch_at));
      end
      plan_return_at(launch_at + 6, take_held(launch, -1));
      wait_cycle(launch_at + 8);
      steps++;
    end

    pairs = 0;
    foreach (covered[index]) begin
      pairs += int'(covered[index][0]) + int'(covered[index][1]);
    end
    $display("INFO stale sweep: %0d launches, %0d stale returns, %0d of 14 bit senses", steps, stale_sent, pairs);
    expect_counter(RETURN_DROPPED, longint'(stale_sent), "stale sweep");
    credits_held = 0;
  endtask

  // return everything, then drain
  task automatic settle();
    credits_held = 0;
    manual_pipeline = 0;
    foreach (held_return[tag]) begin
      void'(plan_return(held_return[tag]));
    end
    held_return.delete();
    wait_idle();
    manual_pipeline = 1;
  endtask

  task automatic test_model_cases();
    power_up();
    manual_pipeline = 1;
    log_on = 1;
    pipeline_follows_reset = 0;

    case_duplicate_pass();
    case_reused_tag();
    case_drain_window();
    case_disabled_in_queue();
    case_reset_program_change();
    stale_return_sweep();
    settle();
    drain_and_check();
  endtask

  // main

  initial begin
    model = new();
    cycle = 0;
    mgmt_cycle = 0;
    core_pin_at_edge = 0;
    mgmt_pin_at_edge = 0;
    req_at_edge = 0;

    // power-up: the resets are low from the start
    core_phase = CORE_FALLING;
    core_fall_edge = 1;
    core_rise_edge = -1;
    core_powered = 0;
    reset_end_edge = 0;
    drain_watch = 0;
    mgmt_phase = MGMT_FALLING;
    mgmt_fall_edge = 1;
    mgmt_rise_edge = -1;
    mgmt_checks_on = 0;
    previous_ack = 0;
    acks_this_request = 0;
    rdata_armed = 0;
    rdata_zero = 1;
    previous_rdata = '0;
    rst_core_n = 0;
    rst_mgmt_n = 0;

    // quiet inputs
    parser_valid = 0;
    parser_hdr = '0;
    s0_credit = 0;
    ls_valid = 0;
    ls_hdr = '0;
    ls_meta = '0;
    ls_pass = '0;
    ls_prog = '0;
    ls_tag = '0;
    ls_recirc = 0;
    dp_ready = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_in = '0;

    // default traffic
    parser_enable = 0;
    parser_percent = 100;
    parser_fickle = 0;
    program_weight = '{1, 1, 1, 1, 1, 1, 1, 1};
    forced_program = -1;
    class_mode = CLASS_RANDOM;
    hot_class = '{0, 0, 0};
    hot_percent = 0;
    single_class = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    overrun_percent = 0;
    early_percent = 0;
    inject_percent = 0;
    extra_credits = 0;
    credit_delay_min = 2;
    credit_delay_max = 6;
    pipeline_follows_reset = 1;
    idle_noise = 0;
    next_serial = 1;
    parser_have = 0;
    parser_current = '0;
    parser_take_pending = 0;
    parser_take_hdr = '0;
    take_pending = 0;
    take_hdr = '0;
    previous_dp_valid = 0;
    previous_dp_ready = 0;
    previous_dp_hdr = '0;
    dp_hold_armed = 0;
    ready_run_length = 0;
    stall_left = 0;
    ready_phase = 0;
    s0_hold_armed = 0;
    s0_seen_launch = 0;
    previous_s0_payload = '0;
    credit_backlog = 0;
    return_sent = 0;
    credit_sent = 0;
    manual_pipeline = 0;
    credits_held = 0;
    parser_planned = 0;
    log_on = 0;
    pipeline_clear();
    abort_on_mgmt_reset = 0;
    sweep_rules = 0;
    sweep_fall_time = 1.0e9;
    request_time = 0;
    ack_time = 0;
    ack_in_core_reset = 0;
    measure_on = 0;
    measure_cycles = 0;
    measure_launches = 0;
    measure_new = 0;
    empty_queue_worst = 0;
    empty_queue_samples = 0;
    contest_next = 0;
    parser_latency = 1000;
    contested = 0;
    contested_parser = 0;
    ready_measure_on = 0;
    ready_cycles = 0;
    ready_takes = 0;
    parser_ready_at_negedge = 0;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = test_name.len() * 7919 + 17;
    end
    void'($urandom(seed));
    $display("INFO test %s, clk_core %0.3f ns, clk_mgmt %0.3f ns", test_name, core_period, mgmt_period);
    case (test_name)
      "workload":          test_workload();
      "two_pass":          test_two_pass();
      "empty_queue":       test_empty_queue();
      "dp_stall":          test_dp_stall();
      "errors":            test_errors();
      "core_reset":        test_core_reset();
      "mgmt_reset":        test_mgmt_reset();
      "registers":         test_registers();
      "hot_classes":       test_hot_classes();
      "quanta":            test_quanta();
      "core_reset_access": test_core_reset_access();
      "model_cases":       test_model_cases();
      default:             model.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
