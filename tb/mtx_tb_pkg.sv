package mtx_tb_pkg;

  localparam int GRANULE_COUNT = 8192;

  // record fields
  function automatic logic [1:0] record_kind(logic [31:0] record);
    return record[31:30];
  endfunction

  function automatic logic [2:0] record_agent(logic [31:0] record);
    return record[29:27];
  endfunction

  function automatic logic [1:0] record_op(logic [31:0] record);
    return record[26:25];
  endfunction

  function automatic logic record_fault(logic [31:0] record);
    return record[24];
  endfunction

  function automatic logic [3:0] record_tag(logic [31:0] record);
    return record[23:20];
  endfunction

  function automatic logic [12:0] record_granule(logic [31:0] record);
    return record[19:7];
  endfunction

  function automatic logic [6:0] record_seq(logic [31:0] record);
    return record[6:0];
  endfunction

  function automatic logic [2:0] granule_bank(logic [12:0] granule);
    return granule[4:2];
  endfunction

  function automatic logic [31:0] make_completion(logic [2:0] agent, logic [1:0] op, logic fault,
                                                  logic [3:0] tag, logic [12:0] granule,
                                                  logic [6:0] seq);
    return {2'd1, agent, op, fault, tag, granule, seq};
  endfunction

  function automatic logic [31:0] make_config(logic write, logic [4:0] filler, logic [7:0] address,
                                              logic [15:0] data);
    return {2'd2, write, filler, address, data};
  endfunction

  // loads and stores read the shadow, tag updates do not
  function automatic bit needs_bank(logic [31:0] record);
    return record_kind(record) == 2'd1 && record_op(record) < 2'd2;
  endfunction

  function automatic bit is_update_op(logic [1:0] op);
    return op >= 2'd2;
  endfunction

  // shadow entry
  function automatic logic [3:0] entry_current(logic [15:0] entry);
    return entry[15:12];
  endfunction

  function automatic logic [3:0] entry_prior(logic [15:0] entry);
    return entry[11:8];
  endfunction

  function automatic logic entry_flag(logic [15:0] entry);
    return entry[7];
  endfunction

  function automatic logic [6:0] entry_stamp(logic [15:0] entry);
    return entry[6:0];
  endfunction

  function automatic bit entry_multi(logic [15:0] entry);
    return entry[7] && entry[11:8] != entry[15:12];
  endfunction

  function automatic bit entry_inwin(logic [15:0] entry, logic [6:0] tick, logic [6:0] window);
    logic [6:0] age;
    age = tick - entry[6:0];
    return age < window;
  endfunction

  function automatic bit entry_open(logic [15:0] entry, logic [6:0] tick, logic [6:0] window);
    return entry_inwin(entry, tick, window) && (entry[11:8] != entry[15:12] || entry[7]);
  endfunction

  // what the scrub leaves behind once a window has closed
  function automatic logic [15:0] entry_closed(logic [15:0] entry);
    return {entry[15:12], entry[15:12], 1'b0, entry[6:0]};
  endfunction

  function automatic logic [15:0] scrub_entry(logic [15:0] entry, logic [6:0] tick,
                                              logic [6:0] window);
    if (entry_inwin(entry, tick, window) || entry_multi(entry)) return entry;
    return entry_closed(entry);
  endfunction

  function automatic logic [2:0] judge(logic [15:0] entry, logic [6:0] tick, logic [6:0] window,
                                       logic [3:0] tag, logic [1:0] op, logic fault);
    bit multi;
    bit open;
    bit required;
    if (is_update_op(op)) return fault ? 3'd4 : 3'd0;
    multi = entry_multi(entry);
    open = entry_open(entry, tick, window);
    if (multi || (open && entry[7]) || (open && (tag == entry[15:12] || tag == entry[11:8])))
      return 3'd2;
    required = tag != entry[15:12];
    if (fault == required) return required ? 3'd1 : 3'd0;
    return required ? 3'd3 : 3'd4;
  endfunction

  function automatic logic [15:0] update_entry(logic [15:0] entry, logic [6:0] tick,
                                               logic [6:0] window, logic [3:0] tag);
    bit inwin;
    bit multi;
    bit open;
    inwin = entry_inwin(entry, tick, window);
    multi = entry_multi(entry);
    open = entry_open(entry, tick, window);
    if (multi && inwin) return {tag, (tag != entry[15:12]) ? entry[15:12] : entry[11:8], 1'b1, tick};
    if (multi) return {tag, tag, 1'b1, tick};
    if (open) return {tag, entry[15:12], 1'b1, tick};
    return {tag, entry[15:12], tag == entry[15:12], tick};
  endfunction

  function automatic bit is_mismatch_class(logic [2:0] verdict_class);
    return verdict_class == 3'd3 || verdict_class == 3'd4;
  endfunction

  // register write as stored
  function automatic logic [15:0] register_store(logic [7:0] address, logic [15:0] data);
    case (address)
      8'h00: return {14'd0, data[1:0]};
      8'h01: begin
        if (data[6:0] == 7'd0) return 16'd1;
        if (data[6:0] > 7'd48) return 16'd48;
        return {9'd0, data[6:0]};
      end
      8'h02: return (data[7:0] < 8'd8) ? 16'd8 : {8'd0, data[7:0]};
      8'h03: return {8'd0, data[7:0]};
      8'h04: return {3'd0, data[12:0]};
      8'h05: return {6'd0, data[9:0]};
      8'h06: return data;
      default: return data;
    endcase
  endfunction

  function automatic bit is_counter_address(logic [7:0] address);
    if (address >= 8'h08 && address <= 8'h0c) return 1;
    if (address >= 8'h40 && address <= 8'h7f && address[2:0] <= 3'd4) return 1;
    return 0;
  endfunction

  function automatic bit is_flag_address(logic [7:0] address);
    return address >= 8'h0d && address <= 8'h0f;
  endfunction

  function automatic bit is_mapped_address(logic [7:0] address);
    return address <= 8'h0f || is_counter_address(address);
  endfunction

  // counter whose flag is the given bit of SATURATED_0 to SATURATED_2, 0 where there is none
  function automatic logic [7:0] flag_counter(logic [7:0] address, int bit_index);
    if (address == 8'h0f) begin
      if (bit_index < 8) return 8'h40 + 8'(8 * bit_index + 4);
      if (bit_index < 13) return 8'h08 + 8'(bit_index - 8);
      return 8'h00;
    end
    return 8'h40 + 8'(8 * (bit_index % 8) + 2 * (address - 8'h0d) + bit_index / 8);
  endfunction

  // place of a counter's flag, as the flag register's offset from SATURATED_0 and the bit
  function automatic int flag_register(logic [7:0] counter);
    if (counter < 8'h40 || counter[2:0] == 3'd4) return 2;
    return counter[2:0] / 2;
  endfunction

  function automatic int flag_bit(logic [7:0] counter);
    if (counter < 8'h40) return 8 + (counter - 8'h08);
    return counter[5:3] + ((counter[2:0] < 3'd4) ? 8 * (counter[2:0] % 2) : 0);
  endfunction

  // generator predictor state, one candidate of the block's generator

  typedef struct packed {
    logic        valid;
    logic [2:0]  pointer;
    logic [1:0]  op;
    logic [3:0]  tag;
    logic [12:0] granule;
  } proposal_t;

  typedef struct packed {
    logic [7:0][16:0] pool;
    logic [15:0]      lfsr;
    logic [6:0]       seq;
    logic [3:0]       fill;
    proposal_t        proposal;
  } agent_t;

  typedef struct packed {
    agent_t [7:0] agents;
    logic [127:0] issue;
    logic         issue_valid;
    logic         issue_update;
    logic [2:0]   first;
    logic         run;
    logic         stop_enable;
    logic [7:0]   mix;
    logic [12:0]  granules;
    logic [9:0]   enables;
    logic [15:0]  seed;
    logic         load_due;
    logic [15:0]  writes_applied;
    logic [7:0][31:0] write_edge;
    logic [31:0]  stop_edge;
  } generator_t;

  // one word step, sixteen shifts of x^16 + x^14 + x^13 + x^11 + 1
  function automatic logic [15:0] lfsr_word(logic [15:0] word);
    for (int shift = 0; shift < 16; shift++)
      word = {word[14:0], word[15] ^ word[13] ^ word[12] ^ word[10]};
    return word;
  endfunction

  function automatic logic [15:0] lfsr_load(logic [15:0] seed_value, int agent);
    logic [15:0] word;
    word = seed_value ^ 16'((agent + 1) * 16'h1357);
    return (word == 16'd0) ? 16'd1 : word;
  endfunction

  function automatic agent_t agent_load(logic [15:0] seed_value, int agent);
    agent_t loaded;
    loaded = '0;
    loaded.lfsr = lfsr_load(seed_value, agent);
    return loaded;
  endfunction

  function automatic generator_t generator_reset();
    generator_t state;
    state = '0;
    state.mix = 8'h82;
    state.granules = 13'h1fff;
    state.enables = 10'h3ff;
    state.seed = 16'h0001;
    for (int agent = 0; agent < 8; agent++) begin
      state.agents[agent] = agent_load(16'h0001, agent);
      for (int entry = 0; entry < 8; entry++) begin
        state.agents[agent].pool[entry] = {state.agents[agent].lfsr[12:0] & state.granules, 4'd0};
        state.agents[agent].lfsr = lfsr_word(state.agents[agent].lfsr);
      end
      state.agents[agent].fill = 4'd8;
    end
    return state;
  endfunction

  // one clock edge, from the registers as they stand before it
  function automatic generator_t generator_edge(generator_t state, bit moving);
    generator_t next;
    logic [7:0] packed_agents;
    bit         offered;
    next = state;
    packed_agents = '0;
    if (moving) begin
      next.issue = '0;
      next.issue_valid = 1'b0;
      next.issue_update = 1'b0;
    end

    // pack a beat
    offered = 0;
    for (int agent = 0; agent < 8; agent++)
      if (state.enables[agent] && state.agents[agent].proposal.valid) offered = 1;
    if (state.run && offered && (!state.issue_valid || moving)) begin
      logic [127:0] beat;
      int           used;
      bit           update_seen;
      beat = '0;
      used = 0;
      update_seen = 0;
      next.issue_update = 1'b0;
      // ranks run from four places after the first agent
      for (int rank = 0; rank < 8; rank++) begin
        logic [2:0] agent;
        proposal_t  proposal;
        bit         update;
        agent = state.first + 3'd4 + 3'(rank);
        proposal = state.agents[agent].proposal;
        if (!state.enables[agent] || !proposal.valid) continue;
        update = proposal.op >= 2'd2;
        if (update && update_seen) continue;
        if (update) update_seen = 1;
        if (used > int'(state.enables[9:8])) continue;
        beat[32 * used +: 32] = {2'd1, agent, proposal.op, 1'b0, proposal.tag, proposal.granule,
                                 state.agents[agent].seq};
        used++;
        packed_agents[agent] = 1'b1;
        if (update) next.issue_update = 1'b1;
        next.agents[agent].seq = state.agents[agent].seq + 7'd1;
        if (proposal.op == 2'd3) next.agents[agent].pool[proposal.pointer] = {proposal.granule, proposal.tag};
        next.agents[agent].proposal = '0;
      end
      next.issue = beat;
      next.issue_valid = 1'b1;
      next.first = state.first + 3'd1;
    end

    // draws, with the pool as a retag packed at this edge leaves it
    for (int agent = 0; agent < 8; agent++) begin
      logic [15:0] word;
      logic [15:0] after;
      logic [16:0] entry;
      proposal_t   proposal;
      if (!state.run || !state.enables[agent] || state.agents[agent].fill != 4'd8) continue;
      if (state.agents[agent].proposal.valid && !packed_agents[agent]) continue;
      word = state.agents[agent].lfsr;
      after = lfsr_word(word);
      entry = next.agents[agent].pool[word[2:0]];
      proposal.valid = 1'b1;
      proposal.pointer = word[2:0];
      if (word[6:3] < state.mix[3:0]) proposal.op = word[7] ? 2'd3 : 2'd2;
      else proposal.op = (word[11:8] < state.mix[7:4]) ? 2'd1 : 2'd0;
      proposal.tag = (proposal.op >= 2'd2) ? word[15:12] : entry[3:0];
      proposal.granule = (proposal.op == 2'd3 && after[13]) ? after[12:0] & state.granules : entry[16:4];
      next.agents[agent].proposal = proposal;
      next.agents[agent].lfsr = lfsr_word(after);
    end

    // proposals dropped while paused or disabled
    for (int agent = 0; agent < 8; agent++)
      if (!state.run || !state.enables[agent]) next.agents[agent].proposal = '0;

    // a load in the cycle after SEED, then eight fill cycles
    if (state.load_due) begin
      for (int agent = 0; agent < 8; agent++) begin
        next.agents[agent].lfsr = lfsr_load(state.seed, agent);
        next.agents[agent].proposal = '0;
        next.agents[agent].seq = 7'd0;
        next.agents[agent].fill = 4'd0;
      end
      next.load_due = 1'b0;
    end else begin
      for (int agent = 0; agent < 8; agent++) begin
        if (state.agents[agent].fill == 4'd8) continue;
        next.agents[agent].pool[state.agents[agent].fill[2:0]] =
          {state.agents[agent].lfsr[12:0] & state.granules, 4'd0};
        next.agents[agent].lfsr = lfsr_word(state.agents[agent].lfsr);
        next.agents[agent].fill = state.agents[agent].fill + 4'd1;
      end
    end
    return next;
  endfunction

  function automatic generator_t generator_write(generator_t state, logic [7:0] address,
                                                 logic [15:0] data);
    case (address)
      8'h00: begin
        state.run = data[0];
        state.stop_enable = data[1];
      end
      8'h03: state.mix = data[7:0];
      8'h04: state.granules = data[12:0];
      8'h05: state.enables = data[9:0];
      8'h06: begin
        state.seed = data;
        state.load_due = 1'b1;
      end
      default: ;
    endcase
    state.writes_applied++;
    return state;
  endfunction

  function automatic bit is_generator_address(logic [7:0] address);
    return address == 8'h00 || (address >= 8'h03 && address <= 8'h06);
  endfunction

  function automatic logic [31:0] generator_hash(generator_t state);
    logic [31:0] hash;
    hash = '0;
    for (int word = 0; word < $bits(generator_t); word += 32) hash = {hash[26:0], hash[31:27]} ^ 32'(state >> word);
    return hash;
  endfunction

  function automatic string record_field_name(int field);
    case (field)
      0: return "kind";
      1: return "agent";
      2: return "op";
      3: return "fault";
      4: return "tag";
      5: return "granule";
      default: return "seq";
    endcase
  endfunction

  function automatic logic [12:0] record_field(logic [31:0] record, int field);
    case (field)
      0: return 13'(record_kind(record));
      1: return 13'(record_agent(record));
      2: return 13'(record_op(record));
      3: return 13'(record_fault(record));
      4: return 13'(record_tag(record));
      5: return record_granule(record);
      default: return 13'(record_seq(record));
    endcase
  endfunction

endpackage
