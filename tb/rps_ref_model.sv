// Transaction model of the recirculation pass scheduler, for the testbench
package rps_ref_pkg;

  // block parameters
  localparam int NUM_CLASSES  = 16;
  localparam int S0_CREDITS   = 16;
  localparam int DRAIN_CYCLES = 256;
  localparam int NUM_TAGS     = 128;
  localparam int NUM_PROGS    = 8;
  localparam int NUM_PASSES   = 4;

  // The bench numbers every header in these bits and the pipeline model
  // leaves them alone, so a delivered header can be found again.
  localparam int SERIAL_LSB = 352;

  typedef bit [383:0] hdr_t;
  typedef bit [111:0] meta_t;
  typedef bit [47:0]  sel_t;

  // register map
  localparam bit [15:0] ADDR_STATUS          = 16'h0000;
  localparam bit [15:0] ADDR_QUANTUM         = 16'h0004;
  localparam bit [15:0] ADDR_PROG_CTRL       = 16'h0010;
  localparam bit [15:0] ADDR_INFLIGHT        = 16'h0040;
  localparam bit [15:0] ADDR_ADMITTED        = 16'h0080;
  localparam bit [15:0] ADDR_RECIRCULATED    = 16'h0084;
  localparam bit [15:0] ADDR_DELIVERED       = 16'h0088;
  localparam bit [15:0] ADDR_RETURN_DROPPED  = 16'h008C;
  localparam bit [15:0] ADDR_PASS_OVERRUN    = 16'h0090;
  localparam bit [15:0] ADDR_CREDIT_OVERFLOW = 16'h0094;
  localparam bit [15:0] ADDR_SEL             = 16'h0100;

  localparam bit [31:0] QUANTUM_RESET   = 32'h0000_0101;

  // counters in address order
  typedef enum int {
    ADMITTED, RECIRCULATED, DELIVERED, RETURN_DROPPED, PASS_OVERRUN, CREDIT_OVERFLOW
  } counter_e;

  localparam int NUM_COUNTERS = 6;

  typedef enum int {TAG_FREE, TAG_OUTSTANDING, TAG_QUEUED, TAG_DONE} tag_state_e;

  typedef enum int {WRITE_DONE, WRITE_UNRESOLVED} write_end_e;

  typedef enum int {RETURN_ACCEPTED, RETURN_RECIRCULATES, RETURN_DROPPED_BY_TAG, RETURN_IGNORED} return_e;

  // registers that software writes
  typedef struct packed {
    bit [7:0]         parser_quantum;
    bit [7:0]         queue_quantum;
    bit [7:0]         enable;
    bit [7:0][1:0]    passes_minus_one;
    bit [31:0][47:0]  select;
    bit [31:0]        staging;
  } config_t;

  typedef struct {
    longint lo;
    longint hi;
  } range_t;

  function automatic int flow_hash(hdr_t hdr);
    bit [15:0] hash;
    hash = {8'h00, hdr[135:128]};
    for (int piece = 0; piece < 6; piece++) begin
      hash = hash ^ hdr[32 + 16 * piece +: 16];
    end
    return int'(hash);
  endfunction

  function automatic int flow_class(hdr_t hdr);
    return (flow_hash(hdr) * NUM_CLASSES) >> 16;
  endfunction

  function automatic int unsigned serial_of(hdr_t hdr);
    return hdr[SERIAL_LSB +: 32];
  endfunction

  function automatic config_t config_reset();
    config_t value;
    value = '0;
    value.parser_quantum = 8'd1;
    value.queue_quantum = 8'd1;
    value.enable = 8'hFF;
    return value;
  endfunction

  function automatic bit [31:0] config_read(config_t value, bit [15:0] addr);
    bit [15:0] word;
    int entry;
    word = {addr[15:2], 2'b00};
    if (word == ADDR_QUANTUM) begin
      return {16'h0, value.queue_quantum, value.parser_quantum};
    end
    if (word >= ADDR_PROG_CTRL && word < ADDR_PROG_CTRL + 16'h20) begin
      entry = int'(word[5:2]) - 4;
      return {26'h0, value.passes_minus_one[entry], 3'b000, value.enable[entry]};
    end
    if (word >= ADDR_SEL && word < ADDR_SEL + 16'h100) begin
      entry = int'(word[7:3]);
      if (word[2]) begin
        return {16'h0, value.select[entry][47:32]};
      end
      return value.select[entry][31:0];
    end
    return 32'h0;
  endfunction

  function automatic config_t config_write(config_t value, bit [15:0] addr, bit [31:0] data);
    bit [15:0] word;
    int entry;
    config_t next;
    next = value;
    word = {addr[15:2], 2'b00};
    if (word == ADDR_QUANTUM) begin
      next.parser_quantum = data[7:0];
      next.queue_quantum = data[15:8];
    end
    if (word >= ADDR_PROG_CTRL && word < ADDR_PROG_CTRL + 16'h20) begin
      entry = int'(word[5:2]) - 4;
      next.enable[entry] = data[0];
      next.passes_minus_one[entry] = data[5:4];
    end
    if (word >= ADDR_SEL && word < ADDR_SEL + 16'h100) begin
      entry = int'(word[7:3]);
      if (word[2]) begin
        next.select[entry] = {data[15:0], value.staging};
      end else begin
        next.staging = data;
      end
    end
    return next;
  endfunction

  class ref_model;

    int errors;
    int max_errors;
    int unsigned now;

    // configuration, and the same with the access in flight performed
    config_t config_now;
    config_t config_alt;
    bit      alt_valid;

    // access in flight
    bit         write_pending;
    bit [15:0]  write_addr;
    bit [31:0]  write_data;
    bit         read_pending;
    bit [15:0]  read_addr;
    range_t     read_accept[$];

    // per tag
    tag_state_e  tag_state [NUM_TAGS];
    int unsigned tag_serial [NUM_TAGS];
    int          tag_prog [NUM_TAGS];
    int          tag_passes [NUM_TAGS];
    int          tag_pass [NUM_TAGS];
    int          tag_class [NUM_TAGS];
    hdr_t        tag_hdr [NUM_TAGS];
    meta_t       tag_meta [NUM_TAGS];
    int unsigned tag_finish [NUM_TAGS];
    int unsigned tag_freed [NUM_TAGS];

    // the block's queues, in the order they must keep
    hdr_t        parser_queue[$];
    int          recirc_queue[$];
    int          class_queue [NUM_CLASSES][$];
    int unsigned class_older_finish [NUM_CLASSES];
    int          tag_of_serial [int unsigned];

    // counters, with a range where a reset boundary leaves an event uncertain
    longint counter_lo [NUM_COUNTERS];
    longint counter_hi [NUM_COUNTERS];
    int     inflight [NUM_PROGS];
    int     credits;
    bit     credit_sampled;
    bit     credit_arriving;

    // reset and drain window
    bit          in_reset;
    bit          in_drain;
    int unsigned drain_release_edge;
    bit          drain_seen_launch;

    function new();
      errors = 0;
      max_errors = 20;
      now = 0;
      config_now = config_reset();
      config_alt = config_now;
      alt_valid = 0;
      write_pending = 0;
      read_pending = 0;
      clear_traffic();
      in_reset = 1;
      in_drain = 0;
      drain_release_edge = 0;
      drain_seen_launch = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", now, message);
      if (errors >= max_errors) begin
        $display("too many errors");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void clear_traffic();
      for (int tag = 0; tag < NUM_TAGS; tag++) begin
        tag_state[tag] = TAG_FREE;
        tag_serial[tag] = 0;
        tag_prog[tag] = 0;
        tag_passes[tag] = 1;
        tag_pass[tag] = 0;
        tag_class[tag] = 0;
        tag_finish[tag] = 0;
        tag_freed[tag] = 0;
      end
      parser_queue.delete();
      recirc_queue.delete();
      for (int cls = 0; cls < NUM_CLASSES; cls++) begin
        class_queue[cls].delete();
        class_older_finish[cls] = 0;
      end
      tag_of_serial.delete();
      for (int index = 0; index < NUM_COUNTERS; index++) begin
        counter_lo[index] = 0;
        counter_hi[index] = 0;
      end
      for (int prog = 0; prog < NUM_PROGS; prog++) begin
        inflight[prog] = 0;
      end
      credits = S0_CREDITS;
      credit_sampled = 0;
      credit_arriving = 0;
    endfunction

    function void count(counter_e which);
      counter_lo[which]++;
      counter_hi[which]++;
    endfunction

    // summary queries

    function int tags_in_use();
      int used;
      used = 0;
      for (int tag = 0; tag < NUM_TAGS; tag++) begin
        if (tag_state[tag] != TAG_FREE) begin
          used++;
        end
      end
      return used;
    endfunction

    // Some tag has been free for at least this many cycles.
    function bit tag_free_for(int unsigned cycles);
      for (int tag = 0; tag < NUM_TAGS; tag++) begin
        if (tag_state[tag] == TAG_FREE && now - tag_freed[tag] >= cycles) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit idle();
      return tags_in_use() == 0 && parser_queue.size() == 0;
    endfunction

    function int passes_of(config_t value, int prog);
      return int'(value.passes_minus_one[prog]) + 1;
    endfunction

    function bit enabled_possible(int prog);
      return config_now.enable[prog] || (alt_valid && config_alt.enable[prog]);
    endfunction

    // Oldest undelivered header whose class allows its release: the edge
    // from which the design could have started to release it, or -1.
    function longint oldest_releasable(output int oldest_tag);
      longint oldest;
      int tag;
      longint since;
      oldest = -1;
      oldest_tag = -1;
      for (int cls = 0; cls < NUM_CLASSES; cls++) begin
        if (class_queue[cls].size() != 0) begin
          tag = class_queue[cls][0];
          if (tag_state[tag] == TAG_DONE) begin
            since = longint'(tag_finish[tag]);
            if (longint'(class_older_finish[cls]) > since) begin
              since = longint'(class_older_finish[cls]);
            end
            if (oldest < 0 || since < oldest) begin
              oldest = since;
              oldest_tag = tag;
            end
          end
        end
      end
      return oldest;
    endfunction

    // events of one clk_core edge, called in this order by the bench

    function void step(int unsigned edge_number);
      now = edge_number;
      if (in_drain && !in_reset && now > drain_release_edge + DRAIN_CYCLES + 8 && !drain_seen_launch) begin
        in_drain = 0;
        credits = S0_CREDITS;
      end
    endfunction

    function void deparser_take(hdr_t hdr);
      int unsigned serial;
      int tag;
      int cls;
      serial = serial_of(hdr);
      if (!tag_of_serial.exists(serial)) begin
        fail($sformatf("deparser took header %0d, which is not in flight (lost to a reset, duplicated or never admitted)", serial));
        return;
      end
      tag = tag_of_serial[serial];
      cls = tag_class[tag];
      if (tag_state[tag] != TAG_DONE) begin
        fail($sformatf("deparser took header %0d (tag %0d) before it finished its passes", serial, tag));
      end
      if (hdr != tag_hdr[tag]) begin
        fail($sformatf("header %0d (tag %0d) delivered with content %h, expected %h", serial, tag, hdr, tag_hdr[tag]));
      end
      if (class_queue[cls].size() == 0 || class_queue[cls][0] != tag) begin
        fail($sformatf("header %0d of class %0d delivered ahead of an older header of its class (serial %0d)",
                       serial, cls, class_queue[cls].size() != 0 ? tag_serial[class_queue[cls][0]] : 0));
        foreach (class_queue[cls][position]) begin
          if (class_queue[cls][position] == tag) begin
            class_queue[cls].delete(position);
            break;
          end
        end
      end else begin
        void'(class_queue[cls].pop_front());
      end
      if (tag_finish[tag] > class_older_finish[cls]) begin
        class_older_finish[cls] = tag_finish[tag];
      end
      tag_of_serial.delete(serial);
      tag_state[tag] = TAG_FREE;
      tag_freed[tag] = now;
      inflight[tag_prog[tag]]--;
      count(DELIVERED);
    endfunction

    function void parser_take(hdr_t hdr);
      parser_queue.push_back(hdr);
    endfunction

    function void select_check(int prog, int pass, sel_t sel, int tag);
      int entry;
      entry = prog * NUM_PASSES + pass;
      if (sel == config_now.select[entry]) begin
        return;
      end
      if (alt_valid && sel == config_alt.select[entry]) begin
        config_now = config_alt;
        alt_valid = write_pending;
        return;
      end
      fail($sformatf("tag %0d program %0d pass %0d sent with select %h, fold map holds %h%s",
                     tag, prog, pass, sel, config_now.select[entry],
                     alt_valid ? $sformatf(" (or %h)", config_alt.select[entry]) : ""));
    endfunction

    function void launch(hdr_t hdr, meta_t meta, int pass, int prog, int tag, sel_t sel);
      int expected_tag;
      int passes;
      hdr_t expected;
      if (in_reset) begin
        fail("s0_valid while the core is in reset");
        return;
      end
      if (in_drain && now < drain_release_edge + DRAIN_CYCLES) begin
        fail($sformatf("header sent %0d cycles after the core reset, inside the drain window", now - drain_release_edge));
      end
      if (in_drain) begin
        in_drain = 0;
        drain_seen_launch = 1;
        credits = S0_CREDITS;
      end
      if (credits < 1) begin
        fail("header sent on stage 0 without a credit");
      end
      credits--;

      if (pass == 0) begin
        if (parser_queue.size() == 0) begin
          fail($sformatf("new header on tag %0d that the parser never sent", tag));
          return;
        end
        expected = parser_queue.pop_front();
        if (hdr != expected) begin
          fail($sformatf("new header %0d sent out of parser order or changed: %h, expected %h",
                         serial_of(hdr), hdr, expected));
        end
        if (meta != '0) begin
          fail($sformatf("new header %0d sent with metadata %h, expected zero", serial_of(hdr), meta));
        end
        if (prog != int'(hdr[2:0])) begin
          fail($sformatf("new header %0d sent with program %0d, header says %0d", serial_of(hdr), prog, hdr[2:0]));
        end
        if (!enabled_possible(prog)) begin
          fail($sformatf("header %0d of disabled program %0d admitted", serial_of(hdr), prog));
        end
        if (tag_state[tag] != TAG_FREE) begin
          fail($sformatf("new header %0d given tag %0d, which is still in use", serial_of(hdr), tag));
          return;
        end
        select_check(prog, 0, sel, tag);

        // The pass count of the configuration that admitted it: the enabled one.
        passes = passes_of(config_now, prog);
        if (alt_valid && !config_now.enable[prog] && config_alt.enable[prog]) begin
          passes = passes_of(config_alt, prog);
          config_now = config_alt;
          alt_valid = write_pending;
        end else if (alt_valid && passes_of(config_alt, prog) != passes && config_alt.enable[prog]) begin
          fail($sformatf("bench error: program %0d pass count written while a header was admitted", prog));
        end
        tag_state[tag] = TAG_OUTSTANDING;
        tag_serial[tag] = serial_of(hdr);
        tag_prog[tag] = prog;
        tag_passes[tag] = passes;
        tag_pass[tag] = 0;
        tag_class[tag] = flow_class(hdr);
        tag_hdr[tag] = hdr;
        tag_meta[tag] = '0;
        if (tag_of_serial.exists(serial_of(hdr))) begin
          fail($sformatf("header %0d admitted twice", serial_of(hdr)));
        end
        tag_of_serial[serial_of(hdr)] = tag;
        class_queue[tag_class[tag]].push_back(tag);
        inflight[prog]++;
        count(ADMITTED);
        return;
      end

      if (recirc_queue.size() == 0) begin
        fail($sformatf("recirculated header on tag %0d pass %0d with nothing in the queue", tag, pass));
        return;
      end
      expected_tag = recirc_queue[0];
      if (tag != expected_tag) begin
        fail($sformatf("recirculated tag %0d sent, the queue's oldest is tag %0d", tag, expected_tag));
        foreach (recirc_queue[position]) begin
          if (recirc_queue[position] == tag) begin
            expected_tag = tag;
            recirc_queue.delete(position);
            break;
          end
        end
        if (expected_tag != tag) begin
          return;
        end
      end else begin
        void'(recirc_queue.pop_front());
      end
      if (tag_state[tag] != TAG_QUEUED) begin
        fail($sformatf("tag %0d recirculated while not queued", tag));
      end
      if (hdr != tag_hdr[tag]) begin
        fail($sformatf("recirculated tag %0d header %h, expected %h", tag, hdr, tag_hdr[tag]));
      end
      if (meta != tag_meta[tag]) begin
        fail($sformatf("recirculated tag %0d metadata %h, expected %h", tag, meta, tag_meta[tag]));
      end
      if (pass != tag_pass[tag] + 1) begin
        fail($sformatf("recirculated tag %0d sent with pass %0d, expected %0d", tag, pass, tag_pass[tag] + 1));
      end
      if (prog != tag_prog[tag]) begin
        fail($sformatf("recirculated tag %0d sent with program %0d, expected %0d", tag, prog, tag_prog[tag]));
      end
      select_check(tag_prog[tag], pass, sel, tag);
      tag_state[tag] = TAG_OUTSTANDING;
      tag_pass[tag] = pass;
      count(RECIRCULATED);
    endfunction

    // A return sampled at this edge. uncertain marks the edges around the end
    // of a core reset, where a drop may or may not be counted.
    function return_e last_stage_return(hdr_t hdr, meta_t meta, int pass, int prog, int tag, bit recirc, bit uncertain);
      if (in_reset) begin
        if (uncertain) begin
          counter_hi[RETURN_DROPPED]++;
        end
        return RETURN_IGNORED;
      end
      if (tag_state[tag] != TAG_OUTSTANDING || tag_prog[tag] != prog || tag_pass[tag] != pass || in_drain) begin
        if (uncertain) begin
          counter_hi[RETURN_DROPPED]++;
        end else begin
          count(RETURN_DROPPED);
        end
        return RETURN_DROPPED_BY_TAG;
      end
      // An accepted return can carry another header's number (a stale or
      // injected one), so the delivered header is looked up by its content's.
      if (serial_of(hdr) != serial_of(tag_hdr[tag])) begin
        if (tag_of_serial.exists(serial_of(tag_hdr[tag])) && tag_of_serial[serial_of(tag_hdr[tag])] == tag) begin
          tag_of_serial.delete(serial_of(tag_hdr[tag]));
        end
        tag_of_serial[serial_of(hdr)] = tag;
      end
      tag_hdr[tag] = hdr;
      tag_meta[tag] = meta;
      tag_pass[tag] = pass;
      tag_finish[tag] = now;
      if (recirc && pass + 1 < tag_passes[tag]) begin
        tag_state[tag] = TAG_QUEUED;
        recirc_queue.push_back(tag);
        if (recirc_queue.size() > NUM_TAGS) begin
          fail("recirculation queue holds more than 128 headers");
        end
        return RETURN_RECIRCULATES;
      end
      if (recirc) begin
        count(PASS_OVERRUN);
      end
      tag_state[tag] = TAG_DONE;
      return RETURN_ACCEPTED;
    endfunction

    // A credit sampled at edge n joins the count at edge n+1, after that
    // edge's grant, so a grant at edge n+2 can use it.
    function void credit_return();
      if (in_reset || in_drain) begin
        return;
      end
      credit_sampled = 1;
    endfunction

    function void edge_end();
      if (credit_arriving) begin
        credits++;
        if (credits > S0_CREDITS) begin
          credits = S0_CREDITS;
          count(CREDIT_OVERFLOW);
        end
      end
      credit_arriving = credit_sampled;
      credit_sampled = 0;
    endfunction

    // core reset: the edge after which the flops are in reset, and the last
    // edge at which they still are

    function void core_reset_begin();
      clear_traffic();
      in_reset = 1;
      in_drain = 1;
      drain_seen_launch = 0;
      config_now = config_reset();
      if (write_pending) begin
        config_alt = config_write(config_now, write_addr, write_data);
        alt_valid = 1;
      end else begin
        config_alt = config_now;
        alt_valid = 0;
      end
    endfunction

    function void core_reset_end(int unsigned last_reset_edge);
      in_reset = 0;
      drain_release_edge = last_reset_edge;
    endfunction

    // register values as the core holds them now

    function void core_value(bit [15:0] addr, output longint lo, output longint hi);
      bit [15:0] word;
      int free_tags;
      word = {addr[15:2], 2'b00};
      lo = longint'(config_read(config_now, addr));
      hi = lo;
      if (word == ADDR_STATUS) begin
        free_tags = NUM_TAGS - tags_in_use();
        if (in_drain) begin
          lo = longint'({11'h0, 5'd0, 8'(free_tags), 7'h0, 1'b1});
        end else begin
          lo = longint'({11'h0, 5'(credits), 8'(free_tags), 8'h0});
        end
        hi = lo;
      end else if (word >= ADDR_INFLIGHT && word < ADDR_INFLIGHT + 16'h20) begin
        lo = longint'(inflight[word[4:2]]);
        hi = lo;
      end else if (word >= ADDR_ADMITTED && word <= ADDR_CREDIT_OVERFLOW) begin
        lo = counter_lo[word[4:2]] % 64'h1_0000_0000;
        hi = counter_hi[word[4:2]] % 64'h1_0000_0000;
      end
    endfunction

    function void accept_add(longint lo, longint hi);
      if (read_accept.size() != 0 && read_accept[$].lo == lo && read_accept[$].hi == hi) begin
        return;
      end
      read_accept.push_back('{lo: lo, hi: hi});
    endfunction

    function void sample_read();
      longint lo;
      longint hi;
      if (!read_pending || in_reset) begin
        return;
      end
      core_value(read_addr, lo, hi);
      accept_add(lo, hi);
      if (alt_valid && config_read(config_alt, read_addr) != config_read(config_now, read_addr)) begin
        lo = longint'(config_read(config_alt, read_addr));
        accept_add(lo, lo);
      end

      // The end of the drain window is known only to a few cycles.
      if ({read_addr[15:2], 2'b00} == ADDR_STATUS && in_drain && now + 2 >= drain_release_edge + DRAIN_CYCLES) begin
        lo = longint'({11'h0, 5'(S0_CREDITS), 8'(NUM_TAGS - tags_in_use()), 8'h0});
        accept_add(lo, lo);
      end
    endfunction

    // register accesses as the requester sees them

    function void read_begin(bit [15:0] addr);
      read_pending = 1;
      read_addr = addr;
      read_accept.delete();
      sample_read();
    endfunction

    function void read_cancel();
      read_pending = 0;
    endfunction

    function bit read_end(bit [31:0] data);
      bit matched;
      string seen;
      matched = 0;
      seen = "";
      sample_read();
      read_pending = 0;
      foreach (read_accept[index]) begin
        if (longint'(data) >= read_accept[index].lo && longint'(data) <= read_accept[index].hi) begin
          matched = 1;
        end
        if (index < 6) begin
          seen = {seen, $sformatf(" %h..%h", read_accept[index].lo, read_accept[index].hi)};
        end
      end
      if (!matched) begin
        fail($sformatf("read of 0x%04h returned %h, expected one of%s", read_addr, data, seen));
      end

      // A read that sees the access in flight as performed settles it.
      if (alt_valid && !write_pending && config_read(config_alt, read_addr) != config_read(config_now, read_addr)) begin
        if (data == config_read(config_alt, read_addr)) begin
          config_now = config_alt;
        end else begin
          config_alt = config_now;
        end
        alt_valid = 0;
      end
      return matched;
    endfunction

    function void write_begin(bit [15:0] addr, bit [31:0] data);
      if (alt_valid) begin
        fail("bench error: a write starts while an earlier one is unresolved");
      end
      write_pending = 1;
      write_addr = addr;
      write_data = data;
      config_alt = config_write(config_now, addr, data);
      alt_valid = 1;
    endfunction

    function void write_end(write_end_e outcome);
      write_pending = 0;
      case (outcome)
        WRITE_DONE: begin
          config_now = config_alt;
          alt_valid = 0;
        end
        default: begin
        end
      endcase
    endfunction

    // end-of-run checks on the model itself

    function void check_drained();
      if (tags_in_use() != 0) begin
        for (int tag = 0; tag < NUM_TAGS; tag++) begin
          if (tag_state[tag] != TAG_FREE) begin
            fail($sformatf("tag %0d (header %0d, state %s) never delivered", tag, tag_serial[tag], tag_state[tag].name()));
            break;
          end
        end
      end
      if (parser_queue.size() != 0) begin
        fail($sformatf("%0d parser headers never admitted", parser_queue.size()));
      end
    endfunction

  endclass

endpackage
