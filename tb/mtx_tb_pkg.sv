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

endpackage
