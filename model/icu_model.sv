// ============================================================================
// icu_model.sv : reference model of the ICU column ports
// ============================================================================

package icu_model_pkg;

  import icu_pkg::*;

  localparam int SIDE_BITS = TILES * HALF * CTRL_BITS;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    bit                 valid;
    bit [WORD_BITS-1:0] word;
  } slot_t;

  typedef enum int {
    ACCESS_LOCAL,
    ACCESS_UNMAPPED,
    ACCESS_READ,
    ACCESS_DELAY,
    ACCESS_SYNC_CLEAR,
    ACCESS_CHANNEL_CLEAR,
    ACCESS_INJECT
  } access_t;

  // ==========================================================================
  // Decode table
  // ==========================================================================

  // Entry per kind (MEM, VXM, MXM, SXM): {legal, read 0, read 1, write}
  function automatic bit [3:0] decode_entry(int kind, bit [7:0] opcode);
    bit [3:0] row [4];
    case (opcode[7:4])
      4'h1:    row = '{4'b1101, 4'b1101, 4'b1101, 4'b1101};
      4'h2:    row = '{4'b1101, 4'b1111, 4'b1100, 4'b1101};
      4'h3:    row = '{4'b1110, 4'b1111, 4'b1111, 4'b1111};
      4'h4:    row = '{4'b1111, 4'b1101, 4'b1001, 4'b1101};
      4'h5:    row = '{4'b1001, 4'b1111, 4'b1111, 4'b1111};
      4'h6:    row = '{4'b1100, 4'b1101, 4'b1100, 4'b1101};
      4'h7:    row = '{4'b1101, 4'b1111, 4'b1111, 4'b1001};
      4'h8:    row = '{4'b1111, 4'b1110, 4'b1001, 4'b1111};
      4'h9:    row = '{4'b1101, 4'b1101, 4'b1101, 4'b1100};
      4'hA:    row = '{4'b1001, 4'b1111, 4'b1110, 4'b1101};
      4'hB:    row = '{4'b1110, 4'b1001, 4'b1101, 4'b1110};
      4'hC:    row = '{4'b1101, 4'b1111, 4'b1111, 4'b1101};
      4'hD:    row = '{4'b0000, 4'b1101, 4'b1001, 4'b1111};
      4'hE:    row = '{4'b1111, 4'b0000, 4'b1111, 4'b0000};
      default: row = '{4'b0000, 4'b0000, 4'b0000, 4'b0000};
    endcase
    return row[kind];
  endfunction

  function automatic int slice_kind(int channel);
    return (channel % HALF) % 4;
  endfunction

  // Bit offset of a channel's control within ctrl_west or ctrl_east
  function automatic int control_offset(int tile, int channel);
    return tile * HALF * CTRL_BITS + (channel % HALF) * CTRL_BITS;
  endfunction

  // ==========================================================================
  // Core state of one candidate
  // ==========================================================================

  class icu_core;

    // Reset synchronizer and post-reset age. Assertion passes the same two
    // stages as release, so the base is first reset at the second edge after
    // rst_n is sampled low, and tile k k+1 edges after that.
    bit                   sync_first;
    bit                   sync_second;
    bit [2:0]             age;

    // Channels
    slot_t                intake    [CHANNELS];
    bit [2:0]             credits   [CHANNELS];
    bit [WORD_BITS-1:0]   entry     [CHANNELS][QUEUE_DEPTH];
    bit [2:0]             occupancy [CHANNELS];
    slot_t                issue     [CHANNELS];
    bit [15:0]            countdown [CHANNELS];
    bit                   parked    [CHANNELS];
    slot_t                injected  [CHANNELS];
    bit                   error     [CHANNELS];
    bit [CHANNELS-1:0]    credit;

    // Sync release
    bit                   pending;
    bit [7:0]             timer;
    bit [7:0]             delay;
    bit                   overrun;
    bit                   ready;

    // Tiles
    bit                   tile_reset  [TILES];
    slot_t                tile_word   [TILES][CHANNELS];
    bit [9:0]             tile_base   [TILES][CHANNELS][3];
    bit                   tile_loaded [TILES][CHANNELS];
    bit [SIDE_BITS-1:0]   ctrl_west;
    bit [SIDE_BITS-1:0]   ctrl_east;

    // Open APB request to the core
    bit                   request_active;
    bit                   request_open;
    bit                   request_served;
    bit                   request_reset_hit;
    bit                   request_error;
    access_t              request_access;
    int                   request_channel;
    bit [31:0]            request_data;
    bit [WORD_BITS-1:0]   request_word;
    bit [31:0]            request_values[$];

    // Loop bounds are members rather than constants, so that Verilator keeps
    // the loops rolled; unrolled, this class takes many minutes to build.
    int                   channels;
    int                   tiles;

    function new();
      channels = CHANNELS;
      tiles    = TILES;
      power_up();
    endfunction

    // ------------------------------------------------------------------------
    // Start in reset, as after the reset has reached tile 7
    // ------------------------------------------------------------------------
    function void power_up();
      sync_first  = 1;
      sync_second = 1;
      age         = 0;
      for (int c = 0; c < channels; c++) begin
        clear_channel(c);
        for (int k = 0; k < tiles; k++) begin
          tile_word[k][c]   = '0;
          tile_loaded[k][c] = 0;
          for (int i = 0; i < 3; i++)
            tile_base[k][c][i] = '0;
        end
      end
      for (int k = 0; k < tiles; k++)
        tile_reset[k] = 1;
      credit            = '0;
      pending           = 0;
      timer             = '0;
      delay             = '0;
      overrun           = 0;
      ready             = 0;
      ctrl_west         = '0;
      ctrl_east         = '0;
      request_active    = 0;
      request_open      = 0;
      request_served    = 0;
      request_reset_hit = 0;
      request_error     = 0;
      request_access    = ACCESS_LOCAL;
      request_channel   = 0;
      request_data      = '0;
      request_word      = '0;
      request_values    = {};
    endfunction

    function void clear_channel(int c);
      intake[c]    = '0;
      credits[c]   = '0;
      occupancy[c] = '0;
      issue[c]     = '0;
      countdown[c] = '0;
      parked[c]    = 0;
      injected[c]  = '0;
      error[c]     = 0;
      for (int i = 0; i < QUEUE_DEPTH; i++)
        entry[c][i] = '0;
    endfunction

    // ------------------------------------------------------------------------
    // Copy and compare
    // ------------------------------------------------------------------------
    function icu_core clone();
      icu_core other = new();
      other.sync_first        = sync_first;
      other.sync_second       = sync_second;
      other.age               = age;
      for (int c = 0; c < channels; c++) begin
        other.intake[c]    = intake[c];
        other.credits[c]   = credits[c];
        other.occupancy[c] = occupancy[c];
        other.issue[c]     = issue[c];
        other.countdown[c] = countdown[c];
        other.parked[c]    = parked[c];
        other.injected[c]  = injected[c];
        other.error[c]     = error[c];
        for (int i = 0; i < QUEUE_DEPTH; i++)
          other.entry[c][i] = entry[c][i];
      end
      other.credit            = credit;
      other.pending           = pending;
      other.timer             = timer;
      other.delay             = delay;
      other.overrun           = overrun;
      other.ready             = ready;
      for (int k = 0; k < tiles; k++) begin
        other.tile_reset[k] = tile_reset[k];
        for (int c = 0; c < channels; c++) begin
          other.tile_word[k][c]   = tile_word[k][c];
          other.tile_loaded[k][c] = tile_loaded[k][c];
          for (int i = 0; i < 3; i++)
            other.tile_base[k][c][i] = tile_base[k][c][i];
        end
      end
      other.ctrl_west         = ctrl_west;
      other.ctrl_east         = ctrl_east;
      other.request_active    = request_active;
      other.request_open      = request_open;
      other.request_served    = request_served;
      other.request_reset_hit = request_reset_hit;
      other.request_error     = request_error;
      other.request_access    = request_access;
      other.request_channel   = request_channel;
      other.request_data      = request_data;
      other.request_word      = request_word;
      other.request_values    = request_values;
      return other;
    endfunction

    // Read values are left out, so that two candidates that differ only in
    // when a read was served are merged and their values joined.
    function bit same(icu_core other);
      if (sync_first != other.sync_first || sync_second != other.sync_second || age != other.age
          || credit != other.credit || pending != other.pending || timer != other.timer
          || delay != other.delay || overrun != other.overrun || ready != other.ready
          || ctrl_west != other.ctrl_west || ctrl_east != other.ctrl_east
          || request_active != other.request_active || request_open != other.request_open
          || request_served != other.request_served || request_reset_hit != other.request_reset_hit
          || request_error != other.request_error)
        return 0;
      for (int c = 0; c < channels; c++) begin
        if (intake[c] != other.intake[c] || credits[c] != other.credits[c]
            || occupancy[c] != other.occupancy[c] || issue[c] != other.issue[c]
            || countdown[c] != other.countdown[c] || parked[c] != other.parked[c]
            || injected[c] != other.injected[c] || error[c] != other.error[c])
          return 0;
        for (int i = 0; i < QUEUE_DEPTH; i++)
          if (entry[c][i] != other.entry[c][i])
            return 0;
      end
      for (int k = 0; k < tiles; k++) begin
        if (tile_reset[k] != other.tile_reset[k])
          return 0;
        for (int c = 0; c < channels; c++) begin
          if (tile_word[k][c] != other.tile_word[k][c] || tile_loaded[k][c] != other.tile_loaded[k][c])
            return 0;
          for (int i = 0; i < 3; i++)
            if (tile_base[k][c][i] != other.tile_base[k][c][i])
              return 0;
        end
      end
      return 1;
    endfunction

    function void join_values(icu_core other);
      foreach (other.request_values[i])
        add_value(other.request_values[i]);
    endfunction

    function void add_value(bit [31:0] value);
      foreach (request_values[i])
        if (request_values[i] == value)
          return;
      request_values.push_back(value);
    endfunction

    // ------------------------------------------------------------------------
    // Register reads through the core snapshot
    // ------------------------------------------------------------------------
    function bit [31:0] snapshot();
      bit [31:0] value = '0;
      int c = request_channel;
      case (request_data[11:8])
        4'h0: begin
          if (request_data[3:2] == 2'd1)
            value[7:0] = delay;
          else if (request_data[3:2] == 2'd2)
            value[2:0] = {overrun, pending, ready};
        end
        4'h1: begin
          value[2:0]   = occupancy[c];
          value[3]     = parked[c];
          value[4]     = countdown[c] != 0;
          value[5]     = injected[c].valid;
          value[6]     = error[c];
          value[31:16] = countdown[c];
        end
        default: value = '0;
      endcase
      return value;
    endfunction

    function bit in_reset();
      return sync_second;
    endfunction

    // Controls of tile k loaded from a valid word at the last edge
    function int loaded(int k);
      int count = 0;
      for (int c = 0; c < channels; c++)
        count += tile_loaded[k][c];
      return count;
    endfunction

    function bit may_serve();
      return request_active && request_open && !request_served && request_access != ACCESS_READ
          && !sync_second;
    endfunction

    // ------------------------------------------------------------------------
    // One clk edge
    // ------------------------------------------------------------------------
    // window: the edge lies inside an open APB transfer to the core.
    // serve: this candidate serves the transfer at this edge.
    function void step(bit rst_n, bit [CHANNELS-1:0] fetch_valid,
                       bit [WORD_BITS*CHANNELS-1:0] fetch_word, bit notify,
                       bit window, bit serve);
      bit                 reset = sync_second;
      bit                 release_now;
      bit                 all_ready;
      bit                 overrun_event;
      bit                 clear_overrun;
      bit [CHANNELS-1:0]  clear_error;
      bit [CHANNELS-1:0]  error_event;
      bit [CHANNELS-1:0]  popped;

      step_tiles(sync_second, issue);

      // Requests around a core reset
      if (reset && window && request_active) begin
        request_reset_hit = 1;
        request_open      = 0;
      end
      if (!reset && window && request_active && request_open && request_access == ACCESS_READ)
        add_value(snapshot());

      // Base in reset
      if (reset) begin
        for (int c = 0; c < channels; c++)
          clear_channel(c);
        credit      = '0;
        pending     = 0;
        timer       = '0;
        delay       = '0;
        overrun     = 0;
        ready       = 0;
        age         = '0;
        sync_second = sync_first;
        sync_first  = !rst_n;
        return;
      end

      // Release and sync_ready, from the old state
      release_now = pending && timer == 0;
      all_ready   = 1;
      for (int c = 0; c < channels; c++)
        if (!(parked[c] && occupancy[c] != 0))
          all_ready = 0;
      ready = all_ready && !pending;

      // Transfer served at this edge
      clear_overrun = 0;
      clear_error   = '0;
      if (serve) begin
        request_served = 1;
        request_error  = 0;
        case (request_access)
          ACCESS_DELAY:
            delay = request_data[7:0];
          ACCESS_SYNC_CLEAR:
            clear_overrun = request_data[2];
          ACCESS_CHANNEL_CLEAR:
            clear_error[request_channel] = request_data[6];
          ACCESS_INJECT: begin
            if (request_word[39:33] == 7'd0 || injected[request_channel].valid)
              request_error = 1;
          end
          default: ;
        endcase
      end

      // Channels
      error_event = '0;
      popped      = '0;
      for (int c = 0; c < channels; c++) begin
        bit    accepted = fetch_valid[c] && credits[c] != 0;
        bit    empty    = 1;
        bit    released = 0;
        bit    take_head = 0;
        slot_t head = '{valid: occupancy[c] != 0, word: entry[c][0]};

        if (fetch_valid[c] && credits[c] == 0)
          error_event[c] = 1;
        credits[c] = credits[c] + credit[c] - accepted;

        // Head control
        if (parked[c] && release_now) begin
          parked[c] = 0;
          released  = 1;
          take_head = head.valid;
        end else if (countdown[c] != 0) begin
          countdown[c] = countdown[c] - 1;
        end else if (head.valid && !parked[c]) begin
          take_head = 1;
        end
        if (take_head) begin
          popped[c] = 1;
          if (head.word[39:32] == OP_NOP)
            countdown[c] = head.word[15:0];
          else if (head.word[39:32] == OP_SYNC)
            parked[c] = 1;
          else
            empty = 0;
        end
        if (!empty)
          issue[c] = head;
        else if (!released && injected[c].valid) begin
          issue[c]    = injected[c];
          injected[c] = '0;
        end else
          issue[c] = '0;

        // Queue
        if (popped[c]) begin
          for (int i = 0; i < QUEUE_DEPTH - 1; i++)
            entry[c][i] = entry[c][i + 1];
          entry[c][QUEUE_DEPTH - 1] = '0;
          occupancy[c] = occupancy[c] - 1;
        end
        if (intake[c].valid && occupancy[c] < QUEUE_DEPTH) begin
          entry[c][occupancy[c]] = intake[c].word;
          occupancy[c] = occupancy[c] + 1;
        end
        intake[c] = accepted ? '{valid: 1'b1, word: fetch_word[WORD_BITS*c +: WORD_BITS]} : '0;

        // Status
        error[c] = (error[c] && !clear_error[c]) || error_event[c];
      end

      // Credit register
      for (int c = 0; c < channels; c++)
        credit[c] = popped[c] || (age >= 3 && age <= 6);
      if (age != 7)
        age = age + 1;

      // Injection served at this edge, after the old pending word was used
      if (serve && request_access == ACCESS_INJECT && !request_error)
        injected[request_channel] = '{valid: 1'b1, word: request_word};

      // Release timer; the delay is the value just after the accepting edge
      overrun_event = 0;
      if (pending) begin
        if (notify)
          overrun_event = 1;
        if (timer == 0)
          pending = 0;
        else
          timer = timer - 1;
      end else if (notify) begin
        pending = 1;
        timer   = delay;
      end
      overrun = (overrun && !clear_overrun) || overrun_event;

      sync_second = sync_first;
      sync_first  = !rst_n;
    endfunction

    // ------------------------------------------------------------------------
    // Tiles, top down so that each reads the old word below it
    // ------------------------------------------------------------------------
    // Tile 0 takes reset_in and words_in, which are the base's synchronized
    // reset and issue registers in the column.
    function void step_tiles(bit reset_in, slot_t words_in [CHANNELS]);
      for (int k = tiles - 1; k >= 0; k--) begin
        bit held = tile_reset[k];
        tile_reset[k] = (k == 0) ? reset_in : tile_reset[k - 1];
        for (int c = 0; c < channels; c++) begin
          if (held) begin
            write_control(k, c, '0);
            tile_loaded[k][c] = 0;
            for (int i = 0; i < 3; i++)
              tile_base[k][c][i] = '0;
            tile_word[k][c] = '0;
          end else begin
            decode(k, c);
            tile_word[k][c] = (k == 0) ? words_in[c] : tile_word[k - 1][c];
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Slice decode and address generator
    // ------------------------------------------------------------------------
    function void decode(int k, int c);
      slot_t      slot   = tile_word[k][c];
      bit [7:0]   opcode = slot.word[39:32];
      bit [3:0]   entry  = decode_entry(slice_kind(c), opcode);
      bit [47:0]  control = '0;
      bit [9:0]   address [3];
      bit [7:0]   offset  [3];

      tile_loaded[k][c] = slot.valid;
      if (!slot.valid) begin
        write_control(k, c, '0);
        return;
      end
      if (opcode == OP_SETBASE) begin
        for (int i = 0; i < 3; i++)
          if (slot.word[25:24] == 2'd3 || slot.word[25:24] == 2'(i))
            tile_base[k][c][i] = slot.word[9:0];
        write_control(k, c, '0);
        return;
      end
      if (!entry[3]) begin
        write_control(k, c, '0);
        return;
      end
      offset[0] = slot.word[23:16];
      offset[1] = slot.word[15:8];
      offset[2] = slot.word[7:0];
      for (int i = 0; i < 3; i++)
        address[i] = entry[2 - i] ? 10'(tile_base[k][c][i] + {2'b00, offset[i]}) : 10'd0;
      control[47]    = 1;
      control[46:41] = opcode[5:0];
      control[40]    = entry[2];
      control[39]    = entry[1];
      control[38]    = entry[0];
      control[37:30] = slot.word[31:24];
      control[29:20] = address[0];
      control[19:10] = address[1];
      control[9:0]   = address[2];
      write_control(k, c, control);
    endfunction

    function void write_control(int k, int c, bit [47:0] control);
      if (c < HALF)
        ctrl_west[control_offset(k, c) +: CTRL_BITS] = control;
      else
        ctrl_east[control_offset(k, c) +: CTRL_BITS] = control;
    endfunction

  endclass

  // ==========================================================================
  // Reference: candidates that the specification leaves open
  // ==========================================================================
  //
  // The model is exact except where the interface specification leaves the
  // outcome or its timing free. Each such choice is kept as a separate
  // candidate state, and a candidate is dropped when the ports disagree with
  // it. Candidates that reach the same state are merged. The free choices are:
  //
  //   * the core edge at which an APB transfer to a core register is served,
  //     any edge between the start and the end of the transfer, so a read may
  //     return the snapshot of any edge in that window and a write acts at
  //     one such edge;
  //   * whether a transfer that is open when a core reset arrives acted before
  //     the reset, and whether it ends with pslverr;
  //   * whether a transfer that starts within four pclk cycles after the core
  //     leaves reset is served or ends with pslverr;
  //   * whether a request cut by an APB reset acted, once;
  //   * the number of wait states of a core transfer, up to the bound;
  //   * prdata of a read that ends with pslverr.

  class icu_reference;

    icu_core         candidates[$];
    int              errors;
    string           message;

    // Clocks and judging
    realtime         clk_period;
    realtime         pclk_period;
    int              core_edges;
    int              core_known_edge;
    bit              core_judged;
    realtime         core_release_time;
    realtime         core_reset_since;
    bit              core_was_reset;

    // APB side
    bit              apb_sync_first;
    bit              apb_sync_second;
    bit              apb_last_edge_reset;
    bit              apb_judged;
    int              apb_edges;
    bit [31:0]       inject_low;

    // Transfer in progress
    bit              transfer_active;
    bit              transfer_abandoned;
    realtime         transfer_start;
    bit              transfer_write;
    bit [11:0]       transfer_address;
    bit [31:0]       transfer_data;
    access_t         transfer_access;
    bit              transfer_deep_reset;

    function new(realtime clk_period, realtime pclk_period);
      this.clk_period  = clk_period;
      this.pclk_period = pclk_period;
      errors           = 0;
      power_up();
    endfunction

    // ------------------------------------------------------------------------
    // Both resets held from now on; the state is unknown until they act
    // ------------------------------------------------------------------------
    function void power_up();
      icu_core first = new();
      candidates          = {first};
      core_edges          = 0;
      core_known_edge     = 12;
      core_judged         = 0;
      core_release_time   = -1.0e9;
      core_reset_since    = 0.0;
      core_was_reset      = 1;
      apb_sync_first      = 1;
      apb_sync_second     = 1;
      apb_last_edge_reset = 1;
      apb_judged          = 0;
      apb_edges           = 0;
      inject_low          = '0;
      transfer_active     = 0;
      transfer_abandoned  = 0;
    endfunction

    function void suspend();
      core_judged = 0;
      apb_judged  = 0;
    endfunction

    function icu_core expected();
      return candidates[0];
    endfunction

    // ------------------------------------------------------------------------
    // clk edge
    // ------------------------------------------------------------------------
    function void core_edge(bit rst_n, bit [CHANNELS-1:0] fetch_valid,
                            bit [WORD_BITS*CHANNELS-1:0] fetch_word, bit notify, realtime now);
      icu_core next[$];
      bit      window = transfer_active && now > transfer_start;
      bit      reset  = candidates[0].in_reset();

      foreach (candidates[i]) begin
        icu_core child = null;
        if (window && candidates[i].may_serve())
          child = candidates[i].clone();
        candidates[i].step(rst_n, fetch_valid, fetch_word, notify, window, 0);
        next.push_back(candidates[i]);
        if (child != null) begin
          child.step(rst_n, fetch_valid, fetch_word, notify, window, 1);
          next.push_back(child);
        end
      end
      merge(next);

      // Core reset times, which every candidate shares. A reset counts from
      // the edge that puts the base into it, which is when in_reset() first
      // holds for a transfer opened between edges.
      if (candidates[0].in_reset() && !reset)
        core_reset_since = now;
      if (!reset && core_was_reset)
        core_release_time = now;
      core_was_reset = reset;

      core_edges++;
      if (core_edges == core_known_edge) begin
        if (rst_n == 1)
          fail("the bench released rst_n before the reset reached every tile");
        core_judged = 1;
      end
      if (candidates.size() > 512)
        fail("more than 512 candidate states");
    endfunction

    function void merge(icu_core list[$]);
      candidates = {};
      foreach (list[i]) begin
        int index = index_of_same(list[i]);
        if (index < 0)
          candidates.push_back(list[i]);
        else
          candidates[index].join_values(list[i]);
      end
    endfunction

    function int index_of_same(icu_core model);
      foreach (candidates[j])
        if (candidates[j].same(model))
          return j;
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Core outputs, after each clk edge
    // ------------------------------------------------------------------------
    // Returns 1 when some candidate matches; the others are dropped.
    function bit check_core(logic [CHANNELS-1:0] fetch_credit, logic sync_ready,
                            logic [SIDE_BITS-1:0] ctrl_west, logic [SIDE_BITS-1:0] ctrl_east);
      icu_core kept[$];
      if (!core_judged)
        return 1;
      foreach (candidates[i])
        if (fetch_credit === candidates[i].credit && sync_ready === candidates[i].ready
            && ctrl_west === candidates[i].ctrl_west && ctrl_east === candidates[i].ctrl_east)
          kept.push_back(candidates[i]);
      if (kept.size() != 0) begin
        candidates = kept;
        return 1;
      end
      message = describe_core(fetch_credit, sync_ready, ctrl_west, ctrl_east);
      candidates = {candidates[0]};
      return 0;
    endfunction

    function string describe_core(logic [CHANNELS-1:0] fetch_credit, logic sync_ready,
                                  logic [SIDE_BITS-1:0] ctrl_west, logic [SIDE_BITS-1:0] ctrl_east);
      icu_core model = candidates[0];
      string   text  = "";
      int      shown = 0;
      if (fetch_credit !== model.credit)
        text = {text, $sformatf(" fetch_credit expected %h got %h;", model.credit, fetch_credit)};
      if (sync_ready !== model.ready)
        text = {text, $sformatf(" sync_ready expected %0d got %0d;", model.ready, sync_ready)};
      for (int k = 0; k < model.tiles; k++)
        for (int c = 0; c < model.channels; c++) begin
          logic [47:0] got  = (c < HALF) ? ctrl_west[control_offset(k, c) +: CTRL_BITS]
                                         : ctrl_east[control_offset(k, c) +: CTRL_BITS];
          bit   [47:0] want = (c < HALF) ? model.ctrl_west[control_offset(k, c) +: CTRL_BITS]
                                         : model.ctrl_east[control_offset(k, c) +: CTRL_BITS];
          if (got !== want && shown < 4) begin
            text = {text, $sformatf(" tile %0d channel %0d control expected %h got %h;", k, c, want, got)};
            shown++;
          end
        end
      return text;
    endfunction

    // ------------------------------------------------------------------------
    // pclk edge
    // ------------------------------------------------------------------------
    function void pclk_edge(bit presetn);
      apb_last_edge_reset = apb_sync_second;
      if (apb_sync_second) begin
        inject_low = '0;
        if (transfer_active && !transfer_abandoned)
          transfer_abandoned = 1;
      end else if (transfer_abandoned)
        close_abandoned();
      apb_sync_second = apb_sync_first;
      apb_sync_first  = !presetn;
      apb_edges++;
      if (apb_edges == 3) begin
        if (presetn == 1)
          fail("the bench released presetn before the APB side was reset");
        apb_judged = 1;
      end
    endfunction

    // The slave starts a transfer at the next pclk edge only if out of reset
    function bit apb_may_start();
      return !apb_sync_second;
    endfunction

    // Outputs seen between pclk edges; returns 0 on a mismatch. writing says
    // that the master holds a write in its access phase.
    function bit check_apb_idle(logic pready, logic pslverr, logic [31:0] prdata, bit writing);
      if (!apb_judged)
        return 1;
      if (pready === 1'bx || pslverr === 1'bx || $isunknown(prdata)) begin
        message = $sformatf(" APB outputs unknown: pready %b pslverr %b prdata %h", pready, pslverr, prdata);
        return 0;
      end
      if (apb_last_edge_reset && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== '0)) begin
        message = $sformatf(" APB outputs in reset expected 0 got pready %b pslverr %b prdata %h",
                            pready, pslverr, prdata);
        return 0;
      end
      if ((pready !== 1'b1 || writing) && prdata !== '0) begin
        message = $sformatf(" prdata outside a read's ready cycle expected 0 got %h", prdata);
        return 0;
      end
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // APB transfers
    // ------------------------------------------------------------------------
    function access_t classify(bit write, bit [11:0] address);
      bit [11:0] word_address = {address[11:2], 2'b00};
      if (word_address == 12'h000 || word_address == 12'h00C)
        return ACCESS_LOCAL;
      if (word_address == 12'h004)
        return write ? ACCESS_DELAY : ACCESS_READ;
      if (word_address == 12'h008)
        return write ? ACCESS_SYNC_CLEAR : ACCESS_READ;
      if (word_address >= 12'h100 && word_address < 12'h100 + 4 * CHANNELS)
        return write ? ACCESS_CHANNEL_CLEAR : ACCESS_READ;
      if (word_address >= 12'h200 && word_address < 12'h200 + 4 * CHANNELS)
        return write ? ACCESS_INJECT : ACCESS_READ;
      return ACCESS_UNMAPPED;
    endfunction

    // Called between pclk edges, for a transfer that the slave starts at the
    // coming edge, start.
    function void open_transfer(realtime start, bit write, bit [11:0] address, bit [31:0] data);
      access_t access = classify(write, address);
      if (transfer_abandoned)
        end_request();
      transfer_active     = access != ACCESS_LOCAL && access != ACCESS_UNMAPPED;
      transfer_abandoned  = 0;
      transfer_start      = start;
      transfer_write      = write;
      transfer_address    = address;
      transfer_data       = data;
      transfer_access     = access;
      // The APB side is taken to see a core reset within four pclk cycles, the
      // bound that is given for leaving it; a transfer that starts later in
      // the reset must end at once with pslverr.
      transfer_deep_reset = candidates[0].in_reset() && start - core_reset_since >= 4 * pclk_period;
      if (!transfer_active)
        return;
      foreach (candidates[i]) begin
        icu_core model = candidates[i];
        model.request_active    = 1;
        model.request_open      = 1;
        model.request_served    = 0;
        model.request_reset_hit = 0;
        model.request_error     = 0;
        model.request_access    = access;
        model.request_channel   = (address[7:2] < CHANNELS) ? int'(address[7:2]) : 0;
        model.request_data      = (access == ACCESS_READ) ? {20'd0, address[11:2], 2'b00} : data;
        model.request_word      = {data[7:0], inject_low};
        model.request_values    = {};
        if (access == ACCESS_READ && address[11:8] == 4'h2)
          model.request_data = 32'h0000_0F00;
      end
    endfunction

    // Called when the transfer's end is seen; cycles counts pclk edges from
    // the start to the end, so 1 is no wait state. Returns 0 on a mismatch.
    function bit close_transfer(bit error, bit [31:0] rdata, int cycles);
      bit [11:0] word_address = {transfer_address[11:2], 2'b00};
      bit        fast_core    = 4 * clk_period <= pclk_period;

      message = "";

      // Local registers answer at once
      if (transfer_access == ACCESS_LOCAL) begin
        bit        want_error = transfer_write && word_address == 12'h000;
        bit [31:0] want_data  = '0;
        if (!transfer_write)
          want_data = (word_address == 12'h000) ? {16'd0, 4'(QUEUE_DEPTH), 4'(TILES), 8'(CHANNELS)} : inject_low;
        if (transfer_write && !want_error)
          inject_low = transfer_data;
        if (cycles != 1)
          message = $sformatf(" local register %h took %0d cycles, expected 1", transfer_address, cycles);
        else if (error != want_error)
          message = $sformatf(" local register %h pslverr expected %0d got %0d", transfer_address, want_error, error);
        else if (!transfer_write && rdata != want_data)
          message = $sformatf(" local register %h read expected %h got %h", transfer_address, want_data, rdata);
        return message == "";
      end

      // Unmapped addresses
      if (transfer_access == ACCESS_UNMAPPED) begin
        if (!error)
          message = $sformatf(" unmapped address %h ended without pslverr", transfer_address);
        else if (cycles > 12)
          message = $sformatf(" unmapped address %h took %0d cycles", transfer_address, cycles);
        return message == "";
      end

      // Core registers
      begin
        icu_core kept[$];
        bit      near_reset = core_release_time + 4 * pclk_period > transfer_start;
        bit      any_hit    = any_reset_hit();
        foreach (candidates[i])
          if (accepts(candidates[i], error, rdata, near_reset))
            kept.push_back(candidates[i]);
        if (transfer_deep_reset && (!error || cycles != 1))
          message = $sformatf(" transfer to %h started in a core reset ended after %0d cycles with pslverr %0d, expected 1 and 1",
                              transfer_address, cycles, error);
        else if (kept.size() == 0)
          message = $sformatf(" transfer to %h (%s %h) ended with pslverr %0d prdata %h, which no serving edge gives%s",
                              transfer_address, transfer_write ? "write" : "read", transfer_data, error, rdata,
                              describe_request());
        else if (!any_hit && !near_reset && fast_core && cycles > 12)
          message = $sformatf(" transfer to %h took %0d pclk cycles, more than 12", transfer_address, cycles);
        else if (cycles > 40)
          message = $sformatf(" transfer to %h took %0d pclk cycles around a core reset", transfer_address, cycles);
        if (kept.size() == 0)
          kept.push_back(candidates[0]);
        candidates = kept;
        end_request();
        return message == "";
      end
    endfunction

    function bit any_reset_hit();
      foreach (candidates[i])
        if (candidates[i].request_reset_hit)
          return 1;
      return 0;
    endfunction

    // Whether a candidate allows the result that the transfer ended with
    function bit accepts(icu_core model, bit error, bit [31:0] rdata, bit near_reset);
      bit [31:0] last      = model.snapshot();
      bit        refusable = model.request_reset_hit || near_reset;
      if (transfer_access != ACCESS_READ) begin
        if (model.request_served)
          return error == model.request_error || (error && model.request_reset_hit);
        return error && refusable;
      end
      if (error)
        return refusable;
      if (!model.request_reset_hit && model.request_open && last == rdata)
        return 1;
      foreach (model.request_values[j])
        if (model.request_values[j] == rdata)
          return 1;
      return 0;
    endfunction

    function string describe_request();
      icu_core model = candidates[0];
      string   text  = "";
      if (transfer_access == ACCESS_READ) begin
        text = " (possible values";
        foreach (model.request_values[i])
          if (i < 6)
            text = {text, $sformatf(" %h", model.request_values[i])};
        text = {text, ")"};
      end else
        text = $sformatf(" (served %0d, result pslverr %0d, reset %0d)",
                         model.request_served, model.request_error, model.request_reset_hit);
      return text;
    endfunction

    function void end_request();
      foreach (candidates[i]) begin
        candidates[i].request_active = 0;
        candidates[i].request_open   = 0;
        candidates[i].request_values = {};
      end
      merge(candidates);
      transfer_active    = 0;
      transfer_abandoned = 0;
    endfunction

    // An APB reset abandons the transfer; the core may still act on it until
    // the APB side starts serving again, once at most.
    function void close_abandoned();
      end_request();
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------
    function void fail(string text);
      errors++;
      message = text;
    endfunction

  endclass

endpackage
