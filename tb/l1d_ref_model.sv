// Reference model of the data cache at its ports, used by the testbench as scoreboard
`timescale 1ns/1ps

package l1d_ref_pkg;

  typedef enum bit [1:0] {
    LINE_I = 2'b00,
    LINE_S = 2'b01,
    LINE_E = 2'b10,
    LINE_M = 2'b11
  } line_state_t;

  typedef struct {
    int        id;
    bit        write;
    bit [31:0] addr;
    bit [7:0]  be;
    bit [63:0] wdata;
    longint    accept_cycle;
    bit        exact;
    bit        missed;
    int        replays;
    longint    first_replay_cycle;
    line_state_t accept_state;
    bit        accept_certain;
    int        set_fills;
  } access_t;

  typedef struct {
    bit        done;
    bit        write;
    bit [31:0] addr;
    longint    accept_cycle;
    longint    final_cycle;
    int        replays;
    longint    first_replay_cycle;
    bit        exact;
    bit        missed;
    bit        error;
    bit [63:0] rdata;
  } result_t;

  typedef struct {
    int          id;
    bit [26:0]   line;
    bit          inv;
    longint      accept_cycle;
    bit          before_fill;
    bit          data_seen;
    bit          evicted;
    bit          done;
    bit          dirty;
    longint      ack_cycle;
  } snoop_t;

  class l1d_ref_model;

    // architectural view of the core, and the L2 image behind the bus link
    bit [63:0]   arch_words[bit [28:0]];
    bit [63:0]   mem_words[bit [28:0]];

    // line states as the ports have shown them
    line_state_t state[bit [26:0]];
    bit          maybe[bit [26:0]];
    bit          uncertain[bit [26:0]];
    bit [26:0]   set_lines[bit [7:0]][$];
    int          set_fills[bit [7:0]];
    longint      snooped_out[bit [26:0]];

    // injected errors still in the arrays
    int          data_err[bit [28:0]];
    bit          data_err_optional[bit [28:0]];
    int          tag_err[bit [26:0]];

    access_t     inflight[$];
    result_t     results[int];
    snoop_t      snoops[$];
    snoop_t      snoop_results[int];
    int          next_id;
    int          next_snoop_id;

    // miss in progress
    bit          fill_pending;
    bit [26:0]   fill_line;
    bit          fill_excl_req;
    bit          fill_beat0_seen;
    bit [26:0]   evicted_lines[$];

    // victim beat assembly
    bit          victim_open;
    bit [26:0]   victim_line;
    bit          victim_snoop;
    bit [127:0]  victim_beat0;
    bit          victim_poison0;

    int          unlocked_ways;
    bit          flush_active;
    bit          no_exact;
    bit          fill_injection;
    int          fill_tag_flips;
    bit          trace;
    longint      cycle;

    // statistics
    int          stat_hits;
    int          stat_misses;
    int          stat_fill_lines;
    int          stat_victim_lines;
    int          stat_snoop_lines;
    int          stat_snoops;
    int          stat_replays;
    int          stat_corrected;
    int          stat_errors;
    int          worst_exact_latency;
    int          worst_corrected_latency;

    bit          failed;
    string       fail_reason;

    function new();
      unlocked_ways = 4;
    endfunction

    function void fail(string reason);
      if (!failed) begin
        failed = 1;
        fail_reason = reason;
        $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
      end
    endfunction

    // address fields
    function automatic bit [26:0] line_of(bit [31:0] addr);
      return addr[31:5];
    endfunction

    function automatic bit [28:0] word_of(bit [31:0] addr);
      return addr[31:3];
    endfunction

    function automatic bit [7:0] set_of_line(bit [26:0] line);
      return line[7:0];
    endfunction

    function automatic bit [63:0] initial_word(bit [28:0] word);
      bit [63:0] x;
      x = {35'd0, word} * 64'h9E37_79B9_7F4A_7C15;
      x = x ^ (x >> 29) ^ {word[15:0], 48'h5A5A_0F0F_3C3C};
      return x;
    endfunction

    function automatic bit [63:0] arch(bit [28:0] word);
      if (arch_words.exists(word))
        return arch_words[word];
      return initial_word(word);
    endfunction

    function automatic bit [63:0] mem(bit [28:0] word);
      if (mem_words.exists(word))
        return mem_words[word];
      return initial_word(word);
    endfunction

    function automatic bit [127:0] mem_beat(bit [26:0] line, bit beat);
      return {mem({line, beat, 1'b1}), mem({line, beat, 1'b0})};
    endfunction

    function automatic bit [63:0] merge(bit [63:0] old_word, bit [63:0] data, bit [7:0] be);
      bit [63:0] result;
      result = old_word;
      for (int b = 0; b < 8; b++)
        if (be[b])
          result[8*b +: 8] = data[8*b +: 8];
      return result;
    endfunction

    function automatic line_state_t get_state(bit [26:0] line);
      if (state.exists(line))
        return state[line];
      return LINE_I;
    endfunction

    function automatic bit is_maybe(bit [26:0] line);
      return maybe.exists(line) && maybe[line];
    endfunction

    function automatic bit is_uncertain(bit [26:0] line);
      return uncertain.exists(line) && uncertain[line];
    endfunction

    function automatic bit certain(bit [26:0] line);
      return !is_maybe(line) && !is_uncertain(line);
    endfunction

    function void set_state(bit [26:0] line, line_state_t st);
      bit [7:0] set;
      bit       known;
      set = set_of_line(line);
      state[line] = st;
      maybe[line] = 0;
      known = 0;
      if (set_lines.exists(set))
        foreach (set_lines[set][i])
          known |= set_lines[set][i] == line;
      if (!known)
        set_lines[set].push_back(line);
    endfunction

    function automatic bit tag_error_in_set(bit [7:0] set);
      foreach (tag_err[line])
        if (set_of_line(line) == set && tag_err[line] > 0)
          return 1;
      return 0;
    endfunction

    function automatic bit reads_word(bit write, bit [7:0] be);
      return !write || (be != 8'hff && be != 8'h00);
    endfunction

    function automatic bit line_in_flight(bit [26:0] line);
      foreach (inflight[i])
        if (line_of(inflight[i].addr) == line)
          return 1;
      return 0;
    endfunction

    function automatic bit snoop_outstanding(bit [26:0] line);
      foreach (snoops[i])
        if (snoops[i].line == line)
          return 1;
      return 0;
    endfunction

    function automatic bit line_busy(bit [26:0] line);
      return line_in_flight(line) || snoop_outstanding(line) || (fill_pending && fill_line == line);
    endfunction

    // errors the directed tests have placed in the arrays
    function void set_data_error(bit [31:0] addr, int flips, bit optional = 0);
      data_err[word_of(addr)] = flips;
      data_err_optional[word_of(addr)] = optional;
    endfunction

    function void set_tag_error(bit [31:0] addr, int flips);
      tag_err[line_of(addr)] = flips;
    endfunction

    function automatic bit optional_error(bit [28:0] word);
      return data_err_optional.exists(word) && data_err_optional[word];
    endfunction

    // flips that a victim read must still find: optional ones are drained over or may never have landed
    function automatic int victim_error(bit [28:0] word);
      if (optional_error(word))
        return 0;
      return word_error(word);
    endfunction

    function automatic int word_error(bit [28:0] word);
      if (data_err.exists(word))
        return data_err[word];
      return 0;
    endfunction

    function void clear_line_errors(bit [26:0] line);
      for (int w = 0; w < 4; w++) begin
        data_err.delete({line, w[1:0]});
        data_err_optional.delete({line, w[1:0]});
      end
    endfunction

    function void clear_set_tag_errors(bit [7:0] set);
      bit [26:0] lines[$];
      foreach (tag_err[line])
        if (set_of_line(line) == set)
          lines.push_back(line);
      foreach (lines[i])
        tag_err.delete(lines[i]);
    endfunction

    // a line's dirty data is gone, so the core now sees the L2 copy
    function void lose_line(bit [26:0] line);
      for (int w = 0; w < 4; w++)
        arch_words[{line, w[1:0]}] = mem({line, w[1:0]});
      set_state(line, LINE_I);
      uncertain[line] = 0;
      clear_line_errors(line);
    endfunction

    // another core writes a line that this cache does not hold
    function void other_write(bit [26:0] line, int word_index, bit [63:0] data);
      bit [28:0] word;
      word = {line, word_index[1:0]};
      mem_words[word] = data;
      arch_words[word] = data;
    endfunction

    // load/store port
    function automatic bit predict_exact(bit write, bit [31:0] addr, bit [7:0] be);
      bit [26:0]   line;
      line_state_t st;
      line = line_of(addr);
      if (no_exact)
        return 0;
      foreach (inflight[i])
        if (!inflight[i].exact)
          return 0;
      if (!certain(line) || snoop_outstanding(line))
        return 0;
      if (tag_error_in_set(set_of_line(line)))
        return 0;
      if (word_error(word_of(addr)) > 0 && reads_word(write, be))
        return 0;
      st = get_state(line);
      if (!write && st == LINE_I)
        return 0;
      if (write && st != LINE_E && st != LINE_M)
        return 0;
      return 1;
    endfunction

    function int accept(bit write, bit [31:0] addr, bit [7:0] be, bit [63:0] wdata);
      access_t a;
      result_t r;
      a.id = next_id++;
      a.write = write;
      a.addr = addr;
      a.be = be;
      a.wdata = wdata;
      a.accept_cycle = cycle;
      a.exact = predict_exact(write, addr, be);
      a.missed = 0;
      a.set_fills = set_fills.exists(set_of_line(line_of(addr))) ? set_fills[set_of_line(line_of(addr))] : 0;
      a.accept_state = get_state(line_of(addr));
      a.accept_certain = certain(line_of(addr));
      a.replays = 0;
      a.first_replay_cycle = 0;
      if (snoop_outstanding(line_of(addr)))
        uncertain[line_of(addr)] = 1;
      inflight.push_back(a);
      if (trace)
        $display("%0d accept %0d %s 0x%08h be %02h data %016h exact %0d state %s%s", cycle, a.id,
                 write ? "store" : "load", addr, be, wdata, a.exact, get_state(line_of(addr)).name(),
                 certain(line_of(addr)) ? "" : "?");
      r.done = 0;
      r.write = write;
      r.addr = addr;
      r.accept_cycle = cycle;
      r.exact = a.exact;
      results[a.id] = r;
      return a.id;
    endfunction

    function automatic bit error_allowed(access_t a);
      bit [26:0] line;
      line = line_of(a.addr);
      if (reads_word(a.write, a.be) && word_error(word_of(a.addr)) == 3)
        return 1;
      foreach (tag_err[l])
        if (set_of_line(l) == set_of_line(line) && tag_err[l] == 3)
          return 1;
      return 0;
    endfunction

    function automatic bit error_required(access_t a);
      bit [26:0] line;
      line = line_of(a.addr);
      if (reads_word(a.write, a.be) && word_error(word_of(a.addr)) == 3 && !a.missed && !optional_error(word_of(a.addr)))
        return 1;
      if (tag_err.exists(line) && tag_err[line] == 3)
        return 1;
      return 0;
    endfunction

    function automatic bit replay_allowed(access_t a);
      bit [28:0] word;
      word = word_of(a.addr);
      if (reads_word(a.write, a.be) && word_error(word) > 0)
        return 1;
      if (tag_error_in_set(set_of_line(line_of(a.addr))))
        return 1;
      return 0;
    endfunction

    function void response(bit valid, bit replay, bit error, bit [63:0] rdata);
      access_t a;
      int      latency;
      if (inflight.size() > 0 && inflight[0].exact && !valid && cycle > inflight[0].accept_cycle + 4)
        fail($sformatf("clean hit %0d (%s 0x%08h) offered in cycle %0d got no response in cycle 4",
                       inflight[0].id, inflight[0].write ? "store" : "load", inflight[0].addr,
                       inflight[0].accept_cycle - 1));
      if (!valid)
        return;
      if (inflight.size() == 0) begin
        fail("response with no access outstanding");
        return;
      end
      a = inflight[0];
      latency = int'(cycle - a.accept_cycle);
      if (trace)
        $display("%0d response %0d replay %0d error %0d data %016h", cycle, a.id, replay, error, rdata);
      if (latency < 4)
        fail($sformatf("response to access %0d after %0d cycles, before cycle 4", a.id, latency));
      if (replay) begin
        if (a.exact)
          fail($sformatf("replay on access %0d (0x%08h), a clean hit with clean check bits", a.id, a.addr));
        else if (!replay_allowed(a))
          fail($sformatf("replay on access %0d (0x%08h) with no error in its word or set", a.id, a.addr));
        if (a.replays == 0)
          inflight[0].first_replay_cycle = cycle;
        inflight[0].replays++;
        stat_replays++;
        return;
      end
      void'(inflight.pop_front());
      finish_access(a, error, rdata, latency);
    endfunction

    function void finish_access(access_t a, bit error, bit [63:0] rdata, int latency);
      bit [26:0]   line;
      bit [28:0]   word;
      line_state_t st;
      result_t     r;
      line = line_of(a.addr);
      word = word_of(a.addr);
      st = get_state(line);

      // result record
      r = results[a.id];
      r.done = 1;
      r.final_cycle = cycle;
      r.replays = a.replays;
      r.first_replay_cycle = a.first_replay_cycle;
      r.missed = a.missed;
      r.error = error;
      r.rdata = rdata;
      results[a.id] = r;

      if (a.exact) begin
        if (latency > worst_exact_latency)
          worst_exact_latency = latency;
        if (latency != 4)
          fail($sformatf("clean hit %0d (0x%08h) answered in cycle %0d, not cycle 4", a.id, a.addr, latency));
      end
      if (a.missed)
        stat_misses++;
      else
        stat_hits++;

      // hit or miss as the line state allows, at acceptance and now, since a later miss may evict the line
      if (!a.missed && certain(line) && a.accept_certain) begin
        if (st == LINE_I && a.accept_state == LINE_I && !error)
          fail($sformatf("access %0d (0x%08h) answered as a hit on a line this cache does not hold", a.id, a.addr));
        if (a.write && a.be != 0 && st == LINE_S && a.accept_state == LINE_S && !error)
          fail($sformatf("store %0d (0x%08h) performed on a line in state S without ownership", a.id, a.addr));
      end
      // a hit proves the line present only if no fill of its set could have dropped it since
      if (!a.missed && is_maybe(line) && a.set_fills == (set_fills.exists(set_of_line(line)) ? set_fills[set_of_line(line)] : 0))
        maybe[line] = 0;

      // uncorrectable outcomes
      if (error) begin
        stat_errors++;
        if (!error_allowed(a)) begin
          fail($sformatf("access %0d (0x%08h) answered with an error although no uncorrectable error was placed",
                         a.id, a.addr));
          return;
        end
        if (tag_err.exists(line) && tag_err[line] == 3) begin
          tag_err.delete(line);
          lose_line(line);
        end
        return;
      end
      if (error_required(a)) begin
        fail($sformatf("access %0d (0x%08h) reads an uncorrectable word or tag but got no error flag", a.id, a.addr));
        return;
      end

      // data
      if (!a.write) begin
        if (rdata !== arch(word))
          fail($sformatf("load %0d of 0x%08h returned %016h, expected %016h", a.id, a.addr, rdata, arch(word)));
      end else begin
        if (rdata != 0)
          fail($sformatf("store %0d response carries data %016h, not zero", a.id, rdata));
        if (a.be != 0) begin
          arch_words[word] = merge(arch(word), a.wdata, a.be);
          if (!is_uncertain(line))
            set_state(line, LINE_M);
        end
        // the word stays wrong in the array until the store drains, so a read behind it may still be replayed
        if (a.be == 8'hff && data_err.exists(word))
          data_err_optional[word] = 1;
      end

      // corrected words and tags are written back
      if (a.replays > 0) begin
        if (reads_word(a.write, a.be) && word_error(word) > 0 && (word_error(word) < 3 || optional_error(word))) begin
          data_err.delete(word);
          data_err_optional.delete(word);
          stat_corrected++;
          if (!a.missed && latency > worst_corrected_latency)
            worst_corrected_latency = latency;
        end
        clear_set_tag_errors(set_of_line(line));
      end else if (data_err_optional.exists(word) && data_err_optional[word] && reads_word(a.write, a.be)) begin
        data_err.delete(word);
        data_err_optional.delete(word);
      end
    endfunction

    // bus link: miss request, fill, victims
    function void bus_request(bit [26:0] line, bit excl);
      access_t     a;
      line_state_t st;
      int          head;
      if (fill_pending)
        fail("a second miss request while one is outstanding");
      // the access that missed: the oldest to this line that its state cannot serve, else the oldest of its kind
      st = get_state(line);
      head = -1;
      foreach (inflight[i])
        if (head < 0 && line_of(inflight[i].addr) == line && !inflight[i].missed && certain(line)
            && (st == LINE_I || (inflight[i].write && st == LINE_S)))
          head = i;
      foreach (inflight[i])
        if (head < 0 && line_of(inflight[i].addr) == line && inflight[i].write == excl)
          head = i;
      foreach (inflight[i])
        if (head < 0 && line_of(inflight[i].addr) == line)
          head = i;
      if (head < 0) begin
        fail($sformatf("miss request for line 0x%07h with no access to it outstanding", line));
        return;
      end
      a = inflight[head];
      if (excl != a.write)
        fail($sformatf("miss request for line 0x%07h has excl %0d for a %s", line, excl, a.write ? "store" : "load"));
      st = get_state(line);
      if (certain(line)) begin
        if (!a.write && st != LINE_I)
          fail($sformatf("load %0d misses on line 0x%07h held in state %s", a.id, line, st.name()));
        if (a.write && (st == LINE_E || st == LINE_M))
          fail($sformatf("store %0d misses on line 0x%07h held in state %s", a.id, line, st.name()));
      end
      if (a.exact)
        fail($sformatf("access %0d (0x%08h) predicted as a clean hit sent a miss request", a.id, a.addr));
      if (is_maybe(line) && !(a.write && st == LINE_S))
        set_state(line, LINE_I);
      if (!a.write && st == LINE_S && !certain(line))
        set_state(line, LINE_I);
      inflight[head].missed = 1;

      // the victim of this miss, if dirty, went out ahead of the request
      if (evicted_lines.size() > 1)
        fail($sformatf("%0d lines written back for one miss", evicted_lines.size()));
      foreach (evicted_lines[i])
        if (set_of_line(evicted_lines[i]) != set_of_line(line))
          fail($sformatf("line 0x%07h written back for a miss to line 0x%07h of another set",
                         evicted_lines[i], line));
      evicted_lines.delete();

      if (trace)
        $display("%0d request line 0x%07h excl %0d for access %0d", cycle, line, excl, a.id);
      note_allocation(line, a.write && st == LINE_S && certain(line), a.accept_cycle);
      fill_pending = 1;
      fill_line = line;
      fill_excl_req = excl;
      fill_beat0_seen = 0;
    endfunction

    // the victim is chosen before the request: a full set with no write-back ahead dropped a clean line
    function void note_allocation(bit [26:0] line, bit upgrade, longint since);
      bit [7:0]  set;
      bit [26:0] members[$];
      int        valid_count;
      int        clean_count;
      int        loose_count;
      set = set_of_line(line);
      set_fills[set] = set_fills.exists(set) ? set_fills[set] + 1 : 1;
      if (upgrade)
        return;
      valid_count = 0;
      clean_count = 0;
      loose_count = 0;
      if (set_lines.exists(set))
        members = set_lines[set];
      foreach (members[i]) begin
        bit [26:0] l;
        l = members[i];
        if (l == line)
          continue;
        // a line snooped out after the miss was accepted may still have counted when the victim was chosen
        if (!certain(l) && (get_state(l) != LINE_I || is_uncertain(l)))
          loose_count++;
        else if (get_state(l) == LINE_I && snooped_out.exists(l) && snooped_out[l] >= since)
          loose_count++;
        else if (get_state(l) != LINE_I) begin
          valid_count++;
          if (get_state(l) != LINE_M)
            clean_count++;
        end
      end
      if (trace) begin
        string text;
        text = "";
        foreach (members[i])
          text = {text, $sformatf(" %07h:%s%s", members[i], get_state(members[i]).name(), certain(members[i]) ? "" : "?")};
        $display("%0d allocation in set %02h: valid %0d clean %0d loose %0d%s", cycle, set, valid_count, clean_count,
                 loose_count, text);
      end
      if (valid_count + loose_count + 1 <= unlocked_ways)
        return;
      if (valid_count + 1 > unlocked_ways && clean_count == 0 && loose_count == 0)
        fail($sformatf("miss to line 0x%07h in a set of %0d dirty lines without a write-back ahead", line, valid_count));
      foreach (members[i])
        if (members[i] != line && certain(members[i])
            && (get_state(members[i]) == LINE_S || get_state(members[i]) == LINE_E))
          maybe[members[i]] = 1;
    endfunction

    function void fill_beat(bit beat, bit grant_excl);
      bit          held_by_snoop;
      if (!fill_pending) begin
        fail("fill beat accepted with no miss outstanding");
        return;
      end
      if (trace)
        $display("%0d fill beat %0d line 0x%07h grant %0d", cycle, beat, fill_line, grant_excl);
      if (beat == 0) begin
        fill_beat0_seen = 1;
        return;
      end
      stat_fill_lines++;
      fill_pending = 0;
      if (fill_excl_req)
        set_state(fill_line, LINE_M);
      else
        set_state(fill_line, grant_excl ? LINE_E : LINE_S);
      clear_line_errors(fill_line);
      tag_err.delete(fill_line);
      if (fill_tag_flips > 0) begin
        tag_err[fill_line] = fill_tag_flips;
        fill_tag_flips = 0;
      end

      // an armed injection lands on a word of this fill, which one is left open
      if (fill_injection) begin
        fill_injection = 0;
        for (int w = 0; w < 4; w++) begin
          data_err[{fill_line, w[1:0]}] = 1;
          data_err_optional[{fill_line, w[1:0]}] = 1;
        end
      end
      held_by_snoop = 0;
      foreach (snoops[i])
        if (snoops[i].line == fill_line && !snoops[i].before_fill)
          held_by_snoop = 1;
      if (!held_by_snoop)
        uncertain[fill_line] = 0;
    endfunction

    function void victim_beat(bit [26:0] line, bit beat, bit [127:0] data, bit snoop, bit poison);
      if (trace)
        $display("%0d victim beat %0d line 0x%07h snoop %0d poison %0d data %032h", cycle, beat, line, snoop, poison, data);
      if (beat == 0) begin
        if (victim_open)
          fail($sformatf("victim beat 0 of line 0x%07h before beat 1 of line 0x%07h", line, victim_line));
        victim_open = 1;
        victim_line = line;
        victim_snoop = snoop;
        victim_beat0 = data;
        victim_poison0 = poison;
        return;
      end
      if (!victim_open) begin
        fail($sformatf("victim beat 1 of line 0x%07h without beat 0", line));
        return;
      end
      victim_open = 0;
      if (line != victim_line || snoop != victim_snoop)
        fail($sformatf("victim beat 1 (line 0x%07h snoop %0d) does not match beat 0 (line 0x%07h snoop %0d)",
                       line, snoop, victim_line, victim_snoop));
      victim_line_done(line, {data, victim_beat0}, snoop, victim_poison0, poison);
    endfunction

    function void victim_line_done(bit [26:0] line, bit [255:0] data, bit snoop, bit poison0, bit poison1);
      bit          expect_poison[2];
      line_state_t st;
      bit [63:0]   got;
      string       kind;

      // A store is performed when it is answered, so the data holds every answered store and none still open.
      if (snoop)
        kind = "snoop";
      else
        kind = "write-back";
      for (int w = 0; w < 4; w++) begin
        got = data[64*w +: 64];
        if (victim_error({line, w[1:0]}) != 3 && got !== arch({line, w[1:0]})) begin
          fail($sformatf("%s data of line 0x%07h word %0d is %016h, expected %016h",
                         kind, line, w, got, arch({line, w[1:0]})));
          break;
        end
      end

      // poison marks exactly the beats holding an uncorrectable word
      expect_poison[0] = victim_error({line, 2'd0}) == 3 || victim_error({line, 2'd1}) == 3;
      expect_poison[1] = victim_error({line, 2'd2}) == 3 || victim_error({line, 2'd3}) == 3;
      if (poison0 != expect_poison[0] || poison1 != expect_poison[1])
        fail($sformatf("victim poison of line 0x%07h is %0d%0d, expected %0d%0d",
                       line, poison0, poison1, expect_poison[0], expect_poison[1]));

      for (int w = 0; w < 4; w++) begin
        mem_words[{line, w[1:0]}] = data[64*w +: 64];
        if (victim_error({line, w[1:0]}) == 3)
          arch_words[{line, w[1:0]}] = data[64*w +: 64];
        else if (victim_error({line, w[1:0]}) > 0)
          stat_corrected++;
      end
      clear_line_errors(line);
      if (tag_err.exists(line) && tag_err[line] < 3)
        stat_corrected++;
      clear_set_tag_errors(set_of_line(line));

      st = get_state(line);
      if (snoop) begin
        int found;
        stat_snoop_lines++;
        found = -1;
        foreach (snoops[i])
          if (found < 0 && snoops[i].line == line && !snoops[i].data_seen)
            found = i;
        if (found < 0)
          fail($sformatf("snoop data for line 0x%07h with no snoop of it outstanding", line));
        else
          snoops[found].data_seen = 1;
        if (certain(line) && st != LINE_M)
          fail($sformatf("snoop data sent for line 0x%07h in state %s", line, st.name()));
      end else begin
        stat_victim_lines++;
        if (certain(line) && st != LINE_M)
          fail($sformatf("write-back of line 0x%07h in state %s", line, st.name()));
        set_state(line, LINE_I);
        if (!line_in_flight(line))
          uncertain[line] = 0;
        if (!flush_active)
          evicted_lines.push_back(line);
        foreach (snoops[i])
          if (snoops[i].line == line)
            snoops[i].evicted = 1;
      end
    endfunction

    // snoops
    function int snoop_accept(bit [26:0] line, bit inv);
      snoop_t s;
      s.id = next_snoop_id++;
      s.line = line;
      s.inv = inv;
      s.accept_cycle = cycle;
      s.before_fill = fill_pending && fill_line == line && !fill_beat0_seen;
      s.data_seen = 0;
      s.evicted = 0;
      s.done = 0;
      s.dirty = 0;
      if (line_in_flight(line) && !s.before_fill)
        uncertain[line] = 1;
      if (trace)
        $display("%0d snoop %0d line 0x%07h inv %0d state %s%s before_fill %0d", cycle, s.id, line, inv,
                 get_state(line).name(), certain(line) ? "" : "?", s.before_fill);
      snoops.push_back(s);
      snoop_results[s.id] = s;
      stat_snoops++;
      return s.id;
    endfunction

    function void snoop_ack(bit dirty);
      snoop_t      s;
      line_state_t st;
      bit          others;
      if (snoops.size() == 0) begin
        fail("snoop acknowledge with no snoop outstanding");
        return;
      end
      s = snoops.pop_front();
      if (trace)
        $display("%0d ack snoop %0d dirty %0d", cycle, s.id, dirty);
      s.done = 1;
      s.dirty = dirty;
      s.ack_cycle = cycle;
      snoop_results[s.id] = s;
      if (dirty && !s.data_seen)
        fail($sformatf("snoop of line 0x%07h acknowledged dirty without victim data ahead", s.line));
      if (!dirty && s.data_seen)
        fail($sformatf("snoop of line 0x%07h sent data but was acknowledged clean", s.line));
      st = get_state(s.line);

      // answered from the state before a pending fill
      if (s.before_fill) begin
        if (dirty)
          fail($sformatf("snoop of line 0x%07h ahead of its fill acknowledged dirty", s.line));
        if (fill_pending && fill_line == s.line && st != LINE_I)
          set_state(s.line, s.inv ? LINE_I : LINE_S);
        return;
      end

      if (!dirty && certain(s.line) && st == LINE_M && !s.evicted)
        fail($sformatf("snoop of line 0x%07h in state M acknowledged clean, dirty data lost", s.line));
      if (tag_err.exists(s.line) && tag_err[s.line] == 3) begin
        tag_err.delete(s.line);
        lose_line(s.line);
        return;
      end
      clear_set_tag_errors(set_of_line(s.line));
      others = 0;
      foreach (snoops[i])
        if (snoops[i].line == s.line)
          others = 1;
      if (s.inv) begin
        if (st != LINE_I || is_maybe(s.line)) begin
          set_state(s.line, LINE_I);
          snooped_out[s.line] = cycle;
        end
        clear_line_errors(s.line);
        if (!line_in_flight(s.line) && !others && !(fill_pending && fill_line == s.line))
          uncertain[s.line] = 0;
      end else if (dirty || st != LINE_I) begin
        bit was_maybe;
        was_maybe = is_maybe(s.line);
        set_state(s.line, LINE_S);
        if (was_maybe && !dirty)
          maybe[s.line] = 1;
      end
    endfunction

    // whole-cache events
    function void reset();
      if (trace)
        $display("%0d reset", cycle);
      foreach (state[line])
        if (state[line] == LINE_M)
          for (int w = 0; w < 4; w++)
            arch_words[{line, w[1:0]}] = mem({line, w[1:0]});
      state.delete();
      maybe.delete();
      uncertain.delete();
      set_lines.delete();
      data_err.delete();
      data_err_optional.delete();
      tag_err.delete();
      inflight.delete();
      snoops.delete();
      fill_pending = 0;
      evicted_lines.delete();
      victim_open = 0;
      unlocked_ways = 4;
      flush_active = 0;
    endfunction

    function void flush_done();
      foreach (state[line])
        if (state[line] == LINE_M && certain(line))
          fail($sformatf("line 0x%07h still dirty after the write-back of every line", line));
      foreach (state[line])
        if (state[line] == LINE_M && !certain(line))
          for (int w = 0; w < 4; w++)
            if (arch({line, w[1:0]}) !== mem({line, w[1:0]}))
              fail($sformatf("line 0x%07h word %0d not written back by the flush", line, w));
      state.delete();
      maybe.delete();
      uncertain.delete();
      data_err.delete();
      data_err_optional.delete();
      tag_err.delete();
      evicted_lines.delete();
    endfunction

    function void lockout_done(int ways);
      foreach (state[line])
        if (state[line] == LINE_S || state[line] == LINE_E)
          maybe[line] = 1;
      unlocked_ways = ways;
      evicted_lines.delete();
    endfunction

    function void all_invalid();
      foreach (state[line])
        if (state[line] == LINE_M && certain(line))
          fail($sformatf("line 0x%07h held dirty when the arrays were cleared", line));
      state.delete();
      maybe.delete();
      uncertain.delete();
      data_err.delete();
      tag_err.delete();
    endfunction

    // once every line is written back, the L2 image is what the core wrote
    function void end_check();
      int checked;
      checked = 0;
      foreach (arch_words[word]) begin
        checked++;
        if (arch_words[word] !== mem(word)) begin
          fail($sformatf("word 0x%08h holds %016h in the L2 copy, the core wrote %016h",
                         {word, 3'b000}, mem(word), arch_words[word]));
          break;
        end
      end
      if (inflight.size() != 0)
        fail($sformatf("%0d accesses without a final response at the end", inflight.size()));
      if (snoops.size() != 0)
        fail($sformatf("%0d snoops without an acknowledge at the end", snoops.size()));
    endfunction

  endclass

endpackage
