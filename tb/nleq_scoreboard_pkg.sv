// ============================================================================
// nleq_scoreboard_pkg.sv
// Output, kernel image and window checks against the model
// ============================================================================

`timescale 1ns / 1ps

package nleq_scoreboard_pkg;

  import nleq_model_pkg::*;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // A register or window write whose response came this many cycles before
  // the first symbol of a burst was stored is certainly seen by its set-up
  localparam int SETUP_MARGIN = 4;

  // A window write taken this many cycles before the last symbol of a burst
  // of its terminal was stored reaches the core before that burst's write-back
  localparam int HELD_MARGIN = 8;

  localparam int MAX_CANDIDATES = 16;

  typedef enum int {
    EVENT_CONFIG,
    EVENT_WINDOW,
    EVENT_AXI_RESET
  } event_kind_t;

  typedef enum int {
    EVENT_PENDING,
    EVENT_OKAY,
    EVENT_VOID,
    EVENT_ABORTED
  } event_state_t;

  class nleq_axi_event;
    int           id;
    event_kind_t  kind;
    event_state_t state;
    int           terminal;
    int           word;
    bit [31:0]    data;
    bit [3:0]     strobe;
    longint       taken;
    longint       responded;
    nleq_config_t config_after;
  endclass

  // Another set of words that a terminal may hold, left when two readings of
  // a burst gave the same outputs but different written-back sets
  class nleq_image_choice;
    int        terminal;
    int        cut;
    bit [31:0] words [WINDOW_WORDS];
  endclass

  // One reading of the order of set-up and the AXI4-Lite writes around it,
  // on the image or on a choice
  class nleq_candidate;
    nleq_image_choice choice;
    int               config_cut;
    int               window_cut;
    nleq_burst_model  model;
  endclass

  class nleq_burst;
    int            id;
    int            terminal;
    int            sample_re [$];
    int            sample_im [$];
    bit            closed;
    longint        first_in;
    longint        last_in;
    longint        first_out;
    longint        last_out;
    int            outputs;
    bit            evaluated;
    bit            resolved;
    bit            lost;
    nleq_candidate candidates [$];
  endclass

  typedef struct packed {
    int burst;
    int index;
  } expected_t;

  // A value that a kernel word took, with the window in which it was written
  typedef struct packed {
    int        terminal;
    int        word;
    bit [31:0] value;
    longint    early;
    longint    late;
  } version_t;

  typedef struct packed {
    int        terminal;
    int        word;
    bit [31:0] value;
    longint    requested;
    longint    answered;
  } window_read_t;

  class nleq_scoreboard;

    int               cubic_terms;
    int               taps;
    nleq_kernel_image image;
    nleq_burst_framer framer;
    nleq_config_t     config_shadow;

    nleq_axi_event    events [$];
    int               applied_event [TERMINALS];

    nleq_burst        bursts [$];
    expected_t        expected [$];
    int               open_burst;
    int               last_burst_of [TERMINALS];

    // Kernel words since the last idle point
    bit [31:0]        baseline [TERMINALS][WINDOW_WORDS];
    bit               baseline_known [TERMINALS][WINDOW_WORDS];
    version_t         recent [$];
    window_read_t     deferred [$];
    bit               quiet;

    // Terminals whose words are not known exactly: after a core reset, after
    // a reported mismatch, or with choices left by an ambiguous burst
    bit               uncertain [TERMINALS];
    bit               broken [TERMINALS];
    nleq_image_choice choices [$];
    bit               loose [TERMINALS];
    bit [31:0]        alternatives [$];
    int               alternative_terminal [$];

    int               failures;
    int               bursts_sent;
    longint           outputs_checked;
    longint           first_output_cycle;
    longint           last_output_cycle;
    longint           output_count;
    bit               verbose;

    function new(int cubic_terms);
      this.cubic_terms = cubic_terms;
      this.taps        = LINEAR_TAPS + cubic_terms;
      image            = new(cubic_terms);
      framer           = new();
      config_shadow    = config_reset();
      open_burst       = -1;
      quiet            = 1'b1;
      failures         = 0;
      bursts_sent      = 0;
      outputs_checked    = 0;
      output_count       = 0;
      first_output_cycle = 0;
      last_output_cycle  = 0;
      verbose            = 1'b0;
      for (int t = 0; t < TERMINALS; t++) begin
        applied_event[t] = -1;
        last_burst_of[t] = -1;
        uncertain[t]     = 1'b0;
        broken[t]        = 1'b0;
        loose[t]         = 1'b0;
      end
      take_baseline();
    endfunction

    function void fail(longint cycle, string text);
      failures++;
      $display("FAIL cycle %0d: %s", cycle, text);
    endfunction

    protected function void take_baseline();
      for (int t = 0; t < TERMINALS; t++)
        for (int w = 0; w < WINDOW_WORDS; w++) begin
          baseline[t][w]       = image.read(t, w);
          baseline_known[t][w] = image.known[t][w];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Input and output link
    // ------------------------------------------------------------------------

    function void record_input(longint cycle, bit sob, bit eob, int term, int re, int im);
      nleq_symbol_fate_t fate;
      nleq_burst         burst;
      expected_t         entry;

      quiet = 1'b0;
      fate  = framer.accept(sob, eob, term);
      if (fate == SYMBOL_DROPPED) return;

      if (framer.closed_previous && open_burst >= 0)
        bursts[open_burst].closed = 1'b1;
      if (sob) begin
        burst          = new();
        burst.id       = bursts.size();
        burst.terminal = term;
        burst.first_in = cycle;
        burst.closed   = 1'b0;
        bursts.push_back(burst);
        open_burst = burst.id;
      end

      burst = bursts[open_burst];
      burst.sample_re.push_back(re);
      burst.sample_im.push_back(im);
      burst.last_in = cycle;
      entry.burst = burst.id;
      entry.index = framer.index;
      expected.push_back(entry);
      if (framer.closed_current) begin
        burst.closed = 1'b1;
        open_burst   = -1;
      end
    endfunction

    function void record_output(longint cycle, int term, bit sob, bit eob, int re, int im);
      expected_t     entry;
      nleq_burst     burst;
      nleq_candidate kept [$];
      int            length;
      bit            last;

      if (output_count == 0) first_output_cycle = cycle;
      last_output_cycle = cycle;
      output_count++;
      if (eob) bursts_sent = (bursts_sent + 1) % 65536;

      if (expected.size() == 0) begin
        fail(cycle, $sformatf("output (%0d, %0d) of terminal %0d with no symbol stored",
                              re, im, term));
        return;
      end
      entry  = expected.pop_front();
      burst  = bursts[entry.burst];
      length = burst.sample_re.size();
      last   = burst.closed && entry.index == length - 1;

      if (!burst.closed && entry.index == length - 1)
        fail(cycle, $sformatf("burst %0d symbol %0d left before its end was known",
                              burst.id, entry.index));
      if (term != burst.terminal || sob != (entry.index == 0) || eob != last)
        fail(cycle, $sformatf("burst %0d symbol %0d: tags term %0d sob %0d eob %0d, expected %0d %0d %0d",
                              burst.id, entry.index, term, sob, eob, burst.terminal,
                              entry.index == 0, last));

      if (entry.index == 0) evaluate(burst, cycle);
      burst.outputs++;
      burst.last_out = cycle;
      if (burst.candidates.size() == 0) return;

      foreach (burst.candidates[c]) begin
        nleq_burst_model model;
        model = burst.candidates[c].model;
        model.step(burst.sample_re[entry.index], burst.sample_im[entry.index]);
        if (model.y_re == re && model.y_im == im) kept.push_back(burst.candidates[c]);
      end
      if (kept.size() == 0) begin
        nleq_burst_model model;
        model = burst.candidates[0].model;
        fail(cycle, {$sformatf("burst %0d terminal %0d symbol %0d of %0d: out (%0d, %0d), ",
                               burst.id, burst.terminal, entry.index, length, re, im),
                     $sformatf("model (%0d, %0d), input (%0d, %0d), reference (%0d, %0d), ",
                               model.y_re, model.y_im, burst.sample_re[entry.index],
                               burst.sample_im[entry.index], model.ref_re, model.ref_im),
                     $sformatf("%0d reading(s)", burst.candidates.size())});
        // Later symbols and bursts of the terminal would only repeat it
        burst.candidates.delete();
        uncertain[burst.terminal] = 1'b1;
        broken[burst.terminal]    = 1'b1;
        return;
      end
      burst.candidates = kept;
      outputs_checked++;

      if (last) resolve(burst, cycle);
    endfunction

    // ------------------------------------------------------------------------
    // Set-up of a burst
    // ------------------------------------------------------------------------

    protected function bit certain_before(nleq_axi_event ev, nleq_burst burst, int previous);
      if (ev.responded >= 0 && ev.responded + longint'(SETUP_MARGIN) <= burst.first_in) return 1'b1;
      if (ev.kind == EVENT_WINDOW && previous >= 0 &&
          ev.taken + longint'(HELD_MARGIN) <= bursts[previous].last_in) return 1'b1;
      return 1'b0;
    endfunction

    protected function nleq_config_t config_at(int cut);
      return (cut < 0) ? config_reset() : events[cut].config_after;
    endfunction

    protected function int base_cut(int terminal, nleq_image_choice choice);
      return (choice == null) ? applied_event[terminal] : choice.cut;
    endfunction

    // Words of the image or of a choice, with the window writes up to the
    // cut; returns 0 when a word is still unknown
    protected function bit load_words(int terminal, nleq_image_choice choice, int cut,
                                      output bit [31:0] words [WINDOW_WORDS]);
      bit known [WINDOW_WORDS];
      image.load(terminal, words);
      for (int w = 0; w < WINDOW_WORDS; w++) known[w] = image.known[terminal][w];
      if (choice != null)
        for (int w = 0; w < WINDOW_WORDS; w++) begin
          words[w] = choice.words[w];
          known[w] = 1'b1;
        end
      for (int e = base_cut(terminal, choice) + 1; e <= cut && e < events.size(); e++)
        if (events[e].kind == EVENT_WINDOW && events[e].terminal == terminal &&
            events[e].state != EVENT_VOID && image.stored(events[e].word)) begin
          words[events[e].word] = merge_bytes(words[events[e].word], events[e].data,
                                              events[e].strobe);
          if (events[e].strobe == 4'hF) known[events[e].word] = 1'b1;
        end
      for (int w = 0; w < WINDOW_WORDS; w++) if (!known[w]) return 1'b0;
      return 1'b1;
    endfunction

    // Build the model of every reading of the writes that met the set-up
    protected function void evaluate(nleq_burst burst, longint cycle);
      int previous;
      int config_cuts [$];
      int window_cuts [$];
      int config_base;
      int window_base;
      nleq_image_choice bases [$];

      burst.first_out = cycle;
      burst.evaluated = 1'b1;
      previous = last_burst_of[burst.terminal];

      foreach (recent[v])
        if (recent[v].terminal == burst.terminal && recent[v].late == NEVER)
          recent[v].late = cycle;

      if (broken[burst.terminal]) return;
      if (uncertain[burst.terminal]) begin
        fail(cycle, $sformatf("burst %0d of terminal %0d, whose kernel words are not known",
                              burst.id, burst.terminal));
        return;
      end

      config_base = -1;
      for (int e = 0; e < events.size(); e++) begin
        if (events[e].taken >= cycle || events[e].state == EVENT_VOID ||
            events[e].kind == EVENT_WINDOW) continue;
        if (certain_before(events[e], burst, previous)) begin
          config_base = e;
          config_cuts.delete();
        end else begin
          config_cuts.push_back(e);
        end
      end
      config_cuts.push_front(config_base);

      bases.push_back(null);
      foreach (choices[i]) if (choices[i].terminal == burst.terminal) bases.push_back(choices[i]);

      foreach (bases[b]) begin
        window_cuts.delete();
        window_base = base_cut(burst.terminal, bases[b]);
        for (int e = window_base + 1; e < events.size(); e++) begin
          nleq_axi_event ev;
          ev = events[e];
          if (ev.taken >= cycle || ev.state == EVENT_VOID || ev.kind != EVENT_WINDOW ||
              ev.terminal != burst.terminal) continue;
          if (certain_before(ev, burst, previous)) begin
            window_base = e;
            window_cuts.delete();
          end else begin
            window_cuts.push_back(e);
          end
        end
        window_cuts.push_front(window_base);

        if (bases.size() * config_cuts.size() * window_cuts.size() > MAX_CANDIDATES)
          fail(cycle, $sformatf("burst %0d: %0d register and %0d window writes near its set-up",
                                burst.id, config_cuts.size() - 1, window_cuts.size() - 1));

        foreach (config_cuts[c])
          foreach (window_cuts[w]) begin
          nleq_candidate candidate;
          bit [31:0]     words [WINDOW_WORDS];
          candidate            = new();
          candidate.choice     = bases[b];
          candidate.config_cut = config_cuts[c];
          candidate.window_cut = window_cuts[w];
          // A reading in which a word is still unwritten cannot be the DUT's
          if (!load_words(burst.terminal, bases[b], window_cuts[w], words)) continue;
          candidate.model = new(cubic_terms, words, config_at(config_cuts[c]));
          burst.candidates.push_back(candidate);
        end
      end
      if (burst.candidates.size() == 0) begin
        fail(cycle, $sformatf("burst %0d of terminal %0d, whose kernel words are not all written",
                              burst.id, burst.terminal));
        uncertain[burst.terminal] = 1'b1;
        return;
      end
      if (verbose && burst.candidates.size() > 1) begin
        $display("burst %0d of terminal %0d: %0d readings of its set-up, symbols in from %0d, out from %0d",
                 burst.id, burst.terminal, burst.candidates.size(), burst.first_in, cycle);
        for (int i = 1; i < config_cuts.size(); i++)
          $display("  register write %0d taken %0d answered %0d", config_cuts[i],
                   events[config_cuts[i]].taken, events[config_cuts[i]].responded);
        for (int i = 1; i < window_cuts.size(); i++)
          $display("  window write %0d word %0d data %08h strobe %b taken %0d answered %0d",
                   window_cuts[i], events[window_cuts[i]].word, events[window_cuts[i]].data,
                   events[window_cuts[i]].strobe, events[window_cuts[i]].taken,
                   events[window_cuts[i]].responded);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Write-back and kernel image
    // ------------------------------------------------------------------------

    protected function void add_version(int terminal, int word, longint early, longint late);
      version_t version;
      version.terminal = terminal;
      version.word     = word;
      version.value    = image.read(terminal, word);
      version.early    = early;
      version.late     = late;
      recent.push_back(version);
    endfunction

    protected function void apply_event(nleq_axi_event ev, longint latest);
      longint late;
      if (ev.state == EVENT_VOID || ev.state == EVENT_ABORTED || !image.stored(ev.word)) return;
      image.write(ev.terminal, ev.word, ev.data, ev.strobe);
      late = (ev.responded >= 0 && ev.responded < latest) ? ev.responded : latest;
      add_version(ev.terminal, ev.word, ev.taken, late);
    endfunction

    protected function void apply_events(int terminal, int cut, longint latest);
      for (int e = applied_event[terminal] + 1; e <= cut && e < events.size(); e++)
        if (events[e].kind == EVENT_WINDOW && events[e].terminal == terminal)
          apply_event(events[e], latest);
      if (cut > applied_event[terminal]) applied_event[terminal] = cut;
    endfunction

    // Words of a terminal after a burst of a reading, with its write-back
    protected function void final_words(nleq_burst burst, nleq_candidate candidate,
                                        output bit [31:0] words [WINDOW_WORDS]);
      void'(load_words(burst.terminal, candidate.choice, candidate.window_cut, words));
      candidate.model.finish();
      for (int k = 0; k < taps; k++) words[k] = candidate.model.coefficient_word(k);
    endfunction

    protected function void resolve(nleq_burst burst, longint cycle);
      nleq_candidate    chosen;
      bit [31:0]        primary [WINDOW_WORDS];
      nleq_image_choice kept [$];
      chosen = burst.candidates[0];
      final_words(burst, chosen, primary);

      // Readings that fit every output but leave other words stay open
      for (int c = 1; c < burst.candidates.size(); c++) begin
        nleq_image_choice other;
        bit               same;
        other          = new();
        other.terminal = burst.terminal;
        other.cut      = burst.candidates[c].window_cut;
        final_words(burst, burst.candidates[c], other.words);
        same = 1'b1;
        for (int w = 0; w < WINDOW_WORDS; w++) if (other.words[w] != primary[w]) same = 1'b0;
        foreach (kept[k]) begin
          bit equal;
          equal = 1'b1;
          for (int w = 0; w < WINDOW_WORDS; w++) if (other.words[w] != kept[k].words[w]) equal = 1'b0;
          if (equal) same = 1'b1;
        end
        if (!same) kept.push_back(other);
      end

      if (chosen.choice != null) begin
        for (int w = 0; w < WINDOW_WORDS; w++)
          image.write(burst.terminal, w, chosen.choice.words[w], 4'hF);
        applied_event[burst.terminal] = chosen.choice.cut;
        loose[burst.terminal] = 1'b1;
      end
      for (int i = choices.size() - 1; i >= 0; i--)
        if (choices[i].terminal == burst.terminal) choices.delete(i);
      foreach (kept[k]) choices.push_back(kept[k]);
      if (kept.size() != 0) begin
        loose[burst.terminal] = 1'b1;
        if (verbose)
          $display("burst %0d of terminal %0d leaves %0d other written-back sets",
                   burst.id, burst.terminal, kept.size());
      end

      apply_events(burst.terminal, chosen.window_cut, burst.first_out);
      image.write_back(burst.terminal, chosen.model);
      for (int k = 0; k < taps; k++) add_version(burst.terminal, k, burst.last_in, NEVER);
      if (verbose)
        $display("burst %0d of terminal %0d, %0d symbols in from %0d to %0d, out from %0d to %0d, register write %0d, window write %0d",
                 burst.id, burst.terminal, burst.outputs, burst.first_in, burst.last_in,
                 burst.first_out, cycle, chosen.config_cut, chosen.window_cut);
      last_burst_of[burst.terminal] = burst.id;
      burst.resolved = 1'b1;
      burst.candidates.delete();
      burst.sample_re.delete();
      burst.sample_im.delete();
    endfunction

    function bit pending_bursts();
      return expected.size() != 0 || open_burst >= 0;
    endfunction

    // Called once STATUS has read idle with every output received
    function void idle_seen(longint cycle);
      foreach (recent[v])
        if (recent[v].late == NEVER) recent[v].late = cycle;
      foreach (choices[i]) begin
        for (int e = choices[i].cut + 1; e < events.size(); e++)
          if (events[e].kind == EVENT_WINDOW && events[e].terminal == choices[i].terminal &&
              (events[e].state == EVENT_OKAY || events[e].state == EVENT_PENDING) &&
              image.stored(events[e].word))
            choices[i].words[events[e].word] = merge_bytes(choices[i].words[events[e].word],
                                                           events[e].data, events[e].strobe);
        choices[i].cut = events.size() - 1;
      end
      for (int e = 0; e < events.size(); e++)
        if (events[e].kind == EVENT_WINDOW && e > applied_event[events[e].terminal]) begin
          apply_event(events[e], cycle);
          applied_event[events[e].terminal] = e;
        end
      foreach (deferred[r])
        if (!loose[deferred[r].terminal]) check_deferred(deferred[r]);
      deferred.delete();
      for (int t = 0; t < TERMINALS; t++) loose[t] = 1'b0;
      foreach (choices[i]) loose[choices[i].terminal] = 1'b1;
      recent.delete();
      take_baseline();
      quiet = 1'b1;
    endfunction

    protected function void check_deferred(window_read_t read);
      version_t chain [$];
      version_t first;
      bit       matched;
      string    seen;

      first.terminal = read.terminal;
      first.word     = read.word;
      first.value    = baseline[read.terminal][read.word];
      first.early    = -NEVER;
      first.late     = -NEVER;
      if (!baseline_known[read.terminal][read.word]) return;
      chain.push_back(first);
      foreach (recent[v])
        if (recent[v].terminal == read.terminal && recent[v].word == read.word)
          chain.push_back(recent[v]);

      matched = 1'b0;
      seen    = "";
      foreach (chain[i]) begin
        bit possible;
        possible = chain[i].early <= read.answered &&
                   (i == chain.size() - 1 || chain[i+1].late >= read.requested);
        if (possible) begin
          seen = {seen, $sformatf(" %08h", chain[i].value)};
          if (chain[i].value == read.value) matched = 1'b1;
        end
      end
      if (!matched)
        fail(read.answered, $sformatf("window read of terminal %0d word %0d at %0d: %08h, expected one of%s",
                                      read.terminal, read.word, read.requested, read.value, seen));
    endfunction

    // ------------------------------------------------------------------------
    // AXI4-Lite accesses
    // ------------------------------------------------------------------------

    static function bit is_window(bit [13:0] address);
      return address >= ADDR_KERNEL;
    endfunction

    static function int window_terminal(bit [13:0] address);
      return int'(address[12:6]);
    endfunction

    static function int window_word(bit [13:0] address);
      return int'(address[5:2]);
    endfunction

    // Both halves of a write were taken; returns the event or -1
    function int write_taken(longint cycle, bit [13:0] address, bit [31:0] data, bit [3:0] strobe);
      nleq_axi_event ev;
      if (!is_window(address) && !is_config_register(address)) return -1;
      if (is_window(address) && !image.stored(window_word(address))) return -1;
      ev           = new();
      ev.id        = events.size();
      ev.state     = EVENT_PENDING;
      ev.data      = data;
      ev.strobe    = strobe;
      ev.taken     = cycle;
      ev.responded = -1;
      if (is_window(address)) begin
        ev.kind     = EVENT_WINDOW;
        ev.terminal = window_terminal(address);
        ev.word     = window_word(address);
        quiet       = 1'b0;
      end else begin
        ev.kind      = EVENT_CONFIG;
        ev.terminal  = -1;
        ev.word      = -1;
        config_shadow = config_write(config_shadow, address, data, strobe);
      end
      ev.config_after = config_shadow;
      events.push_back(ev);
      return ev.id;
    endfunction

    function void write_answered(int id, longint cycle, bit [1:0] response);
      if (id < 0) return;
      events[id].responded = cycle;
      events[id].state     = (response == RESP_OKAY) ? EVENT_OKAY : EVENT_VOID;
    endfunction

    // An aborted window write was found applied or not by a read-back
    function void settle_aborted(int id, bit applied);
      if (id < 0 || events[id].state != EVENT_ABORTED) return;
      events[id].state = applied ? EVENT_OKAY : EVENT_VOID;
    endfunction

    function void window_read(bit [13:0] address, bit [31:0] value, longint requested,
                              longint answered);
      window_read_t read;
      int terminal, word;
      terminal = window_terminal(address);
      word     = window_word(address);
      if (!image.stored(word)) begin
        if (value != 0)
          fail(answered, $sformatf("window word %0d of terminal %0d reads %08h, not zero",
                                   word, terminal, value));
        return;
      end
      if (uncertain[terminal]) return;
      if (quiet) begin
        if (!narrow_choices(terminal, word, value) &&
            image.known[terminal][word] && value != image.read(terminal, word))
          fail(answered, $sformatf("window read of terminal %0d word %0d: %08h, expected %08h",
                                   terminal, word, value, image.read(terminal, word)));
        return;
      end
      read.terminal  = terminal;
      read.word      = word;
      read.value     = value;
      read.requested = requested;
      read.answered  = answered;
      deferred.push_back(read);
    endfunction

    // A read at an idle point decides between the image and its choices;
    // returns 1 when a choice, now the image, holds the value
    protected function bit narrow_choices(int terminal, int word, bit [31:0] value);
      int  promoted;
      bit  any;
      any = 1'b0;
      foreach (choices[i]) if (choices[i].terminal == terminal) any = 1'b1;
      if (!any) return 1'b0;
      promoted = -1;
      if (value != image.read(terminal, word))
        foreach (choices[i])
          if (promoted < 0 && choices[i].terminal == terminal && choices[i].words[word] == value)
            promoted = i;
      if (promoted >= 0) begin
        for (int w = 0; w < WINDOW_WORDS; w++)
          image.write(terminal, w, choices[promoted].words[w], 4'hF);
        choices.delete(promoted);
      end
      for (int i = choices.size() - 1; i >= 0; i--)
        if (choices[i].terminal == terminal && choices[i].words[word] != value) choices.delete(i);
      return promoted >= 0;
    endfunction

    function bit [31:0] expected_word(int terminal, int word);
      return image.read(terminal, word);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void axi_reset(longint cycle);
      nleq_axi_event ev;
      foreach (events[e])
        if (events[e].state == EVENT_PENDING) events[e].state = EVENT_ABORTED;
      config_shadow   = config_reset();
      ev              = new();
      ev.id           = events.size();
      ev.kind         = EVENT_AXI_RESET;
      ev.state        = EVENT_OKAY;
      ev.terminal     = -1;
      ev.word         = -1;
      ev.taken        = cycle;
      ev.responded    = cycle + 12;
      ev.config_after = config_shadow;
      events.push_back(ev);
    endfunction

    // Bursts in flight are lost. Their terminals take either the words before
    // the burst or its written-back set, which adopt() checks after a read-back.
    function void core_reset(longint cycle);
      foreach (bursts[b]) begin
        nleq_burst burst;
        burst = bursts[b];
        if (burst.resolved) continue;
        if (!burst.evaluated && !uncertain[burst.terminal]) evaluate(burst, cycle);
        if (burst.closed) begin
          foreach (burst.candidates[c]) begin
            nleq_burst_model model;
            bit [31:0]       words [WINDOW_WORDS];
            model = burst.candidates[c].model;
            for (int n = model.symbols; n < burst.sample_re.size(); n++)
              model.step(burst.sample_re[n], burst.sample_im[n]);
            model.finish();
            model.written_back(words);
            for (int w = 0; w < WINDOW_WORDS; w++) begin
              alternatives.push_back(words[w]);
              alternative_terminal.push_back(burst.terminal * WINDOW_WORDS + w);
            end
          end
        end
        uncertain[burst.terminal] = 1'b1;
        burst.resolved = 1'b1;
        burst.lost     = 1'b1;
        burst.candidates.delete();
      end
      expected.delete();
      framer.clear();
      open_burst  = -1;
      bursts_sent = 0;
      quiet       = 1'b0;
      for (int t = 0; t < TERMINALS; t++) last_burst_of[t] = -1;
    endfunction

    // After a core reset: a read-back word of a terminal whose burst was
    // lost must be its earlier value or the lost burst's write-back
    function void adopt(int terminal, int word, bit [31:0] value, longint cycle);
      bit [31:0] allowed [$];
      bit [31:0] base;
      bit        matched;
      if (!image.stored(word)) return;

      base = image.read(terminal, word);
      allowed.push_back(base);
      foreach (choices[i])
        if (choices[i].terminal == terminal) allowed.push_back(choices[i].words[word]);
      foreach (alternatives[a])
        if (alternative_terminal[a] == terminal * WINDOW_WORDS + word)
          allowed.push_back(alternatives[a]);
      for (int e = applied_event[terminal] + 1; e < events.size(); e++)
        if (events[e].kind == EVENT_WINDOW && events[e].terminal == terminal &&
            events[e].word == word && events[e].state == EVENT_OKAY) begin
          int count;
          count = allowed.size();
          for (int i = 0; i < count; i++)
            allowed.push_back(merge_bytes(allowed[i], events[e].data, events[e].strobe));
        end

      matched = !image.known[terminal][word];
      foreach (allowed[i]) if (allowed[i] == value) matched = 1'b1;
      if (!matched)
        fail(cycle, $sformatf("terminal %0d word %0d reads %08h after a core reset, expected %08h",
                              terminal, word, value, base));
      image.write(terminal, word, value, 4'hF);
    endfunction

    function void adopted(int terminal);
      for (int e = applied_event[terminal] + 1; e < events.size(); e++)
        if (events[e].kind == EVENT_WINDOW && events[e].terminal == terminal)
          applied_event[terminal] = e;
      for (int a = alternatives.size() - 1; a >= 0; a--)
        if (alternative_terminal[a] / WINDOW_WORDS == terminal) begin
          alternatives.delete(a);
          alternative_terminal.delete(a);
        end
      for (int i = choices.size() - 1; i >= 0; i--)
        if (choices[i].terminal == terminal) choices.delete(i);
      uncertain[terminal] = broken[terminal];
    endfunction

  endclass

endpackage
