module mtx_crossbar
  import mtx_pkg::*;
#(
  parameter int LANES = 4,
  parameter int BANKS = 8
) (
  input  logic                   init_done,

  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][31:0] lane_record,
  output logic [LANES-1:0]       lane_grant,

  input  logic                   update_request,
  input  logic [12:0]            update_granule,
  input  logic [3:0]             update_tag,
  output logic                   update_grant,

  input  logic [BANKS-1:0]       bank_write_busy,
  input  logic [BANKS-1:0]       scrub_want,
  input  logic [BANKS-1:0]       scrub_urgent,
  output logic [BANKS-1:0]       bank_request,
  output logic [BANKS-1:0][1:0]  bank_request_kind,
  output logic [BANKS-1:0][7:0]  bank_row,
  output logic [BANKS-1:0][1:0]  bank_entry_index,
  output logic [BANKS-1:0][3:0]  bank_tag,

  input  logic [LANES-1:0][2:0]  return_bank,
  input  logic [BANKS-1:0][15:0] bank_merge_entry,
  output logic [LANES-1:0][15:0] return_entry
);

  // lane decode
  logic [LANES-1:0]       lane_reads;
  logic [LANES-1:0][2:0]  lane_bank;
  logic [LANES-1:0][7:0]  lane_row;
  logic [LANES-1:0][1:0]  lane_entry;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_reads[lane] = lane_valid[lane]
                       & (lane_record[lane][KIND_HI:KIND_LO] == KIND_COMPLETION)
                       & ~lane_record[lane][OP_HI];
      lane_bank[lane] = lane_record[lane][GRANULE_LO+BANK_HI:GRANULE_LO+BANK_LO];
      lane_row[lane] = lane_record[lane][GRANULE_LO+ROW_HI:GRANULE_LO+ROW_LO];
      lane_entry[lane] = lane_record[lane][GRANULE_LO+ENTRY_HI:GRANULE_LO+ENTRY_LO];
    end
  end

  // per-bank arbitration
  logic [BANKS-1:0]            update_here;
  logic [BANKS-1:0][LANES-1:0] lane_first;
  logic [BANKS-1:0][LANES-1:0] lane_wins;
  logic [BANKS-1:0]            update_wins;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic open;
      logic urgent;
      logic lane_waiting;
      logic older_waiting;

      open = init_done & ~bank_write_busy[bank];
      urgent = scrub_want[bank] & scrub_urgent[bank];
      update_here[bank] = update_request & (update_granule[BANK_HI:BANK_LO] == 3'(bank));

      older_waiting = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_waiting = lane_reads[lane] & (lane_bank[lane] == 3'(bank));
        lane_first[bank][lane] = lane_waiting & ~older_waiting;
        lane_wins[bank][lane] = open & ~urgent & ~update_here[bank] & lane_first[bank][lane];
        older_waiting = older_waiting | lane_waiting;
      end

      update_wins[bank] = open & ~urgent & update_here[bank];
      bank_request[bank] = open & (scrub_want[bank] | update_here[bank] | older_waiting);

      if (urgent || !(update_here[bank] || older_waiting)) begin
        bank_request_kind[bank] = REQ_SCRUB;
      end else if (update_here[bank]) begin
        bank_request_kind[bank] = REQ_UPDATE;
      end else begin
        bank_request_kind[bank] = REQ_READ;
      end
    end
  end

  // address of the winner, a scrub uses its own pointer
  logic [7:0] update_row;
  logic [1:0] update_entry;

  assign update_row = update_granule[ROW_HI:ROW_LO];
  assign update_entry = update_granule[ENTRY_HI:ENTRY_LO];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [7:0] read_row;
      logic [1:0] read_entry;

      read_row = '0;
      read_entry = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        read_row = read_row | ({8{lane_first[bank][lane]}} & lane_row[lane]);
        read_entry = read_entry | ({2{lane_first[bank][lane]}} & lane_entry[lane]);
      end

      if (update_here[bank]) begin
        bank_row[bank] = update_row;
        bank_entry_index[bank] = update_entry;
      end else begin
        bank_row[bank] = read_row;
        bank_entry_index[bank] = read_entry;
      end

      bank_tag[bank] = update_tag;
    end
  end

  assign update_grant = |update_wins;

  // lane grants
  always_comb begin
    logic older_done;

    older_done = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      logic won;

      won = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        won = won | lane_wins[bank][lane];
      end

      if (lane_reads[lane]) begin
        lane_grant[lane] = won;
      end else begin
        lane_grant[lane] = lane_valid[lane] & older_done;
      end
      older_done = older_done & (~lane_reads[lane] | won);
    end
  end

  // return side
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      return_entry[lane] = bank_merge_entry[return_bank[lane]];
    end
  end

endmodule
