module mtx_verdict
  import mtx_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        grant,
  input  logic [31:0] lane_record,
  input  logic [6:0]  window,
  input  logic [6:0]  tick,
  input  logic [7:0]  cycle_count,

  output logic [2:0]  return_bank,
  input  logic [15:0] return_entry,

  output logic        config_valid,
  output logic [31:0] config_record,
  output logic        count_valid,
  output logic [2:0]  count_agent,
  output logic [2:0]  count_class,
  output logic        mismatch_valid,
  output logic [63:0] mismatch_data,
  output logic        busy
);

  // lane stages beside the bank access
  logic        stage2_valid;
  logic        stage3_valid;
  logic        stage4_valid;
  logic [31:0] stage2_record;
  logic [31:0] stage3_record;
  logic [31:0] stage4_record;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage2_valid <= grant;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      stage2_record <= lane_record;
    end
    if (stage2_valid) begin
      stage3_record <= stage2_record;
    end
    if (stage3_valid) begin
      stage4_record <= stage3_record;
    end
  end

  assign return_bank = stage4_record[GRANULE_LO+BANK_HI:GRANULE_LO+BANK_LO];

  // return register
  logic        return_check;
  logic        return_config;
  logic [31:0] return_record;
  logic [15:0] return_shadow;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_check <= 1'b0;
      return_config <= 1'b0;
    end else begin
      return_check <= stage4_valid & (stage4_record[KIND_HI:KIND_LO] == KIND_COMPLETION);
      return_config <= stage4_valid & (stage4_record[KIND_HI:KIND_LO] == KIND_CONFIG);
    end
  end

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      return_record <= stage4_record;
      return_shadow <= return_entry;
    end
  end

  assign config_valid = return_config;
  assign config_record = return_record;

  // window state of the entry at the verdict
  logic [3:0] pointer_tag;
  logic       fault;
  logic [3:0] current_tag;
  logic [3:0] prior_tag;
  logic       flag;
  logic [6:0] stamp;
  logic [6:0] age;
  logic       in_window;
  logic       multi;
  logic       open;
  logic       race;

  assign pointer_tag = return_record[TAG_HI:TAG_LO];
  assign fault = return_record[FAULT_BIT];
  assign current_tag = return_shadow[ENTRY_C_HI:ENTRY_C_LO];
  assign prior_tag = return_shadow[ENTRY_R_HI:ENTRY_R_LO];
  assign flag = return_shadow[ENTRY_F_BIT];
  assign stamp = return_shadow[ENTRY_S_HI:ENTRY_S_LO];

  assign age = tick - stamp;
  assign in_window = age < window;
  assign multi = flag & (prior_tag != current_tag);
  assign open = in_window & ((prior_tag != current_tag) | flag);
  assign race = multi | (open & flag) | (open & ((pointer_tag == current_tag) | (pointer_tag == prior_tag)));

  // class
  logic [2:0] verdict_class;
  logic       mismatch;

  always_comb begin
    if (return_record[OP_HI]) begin
      verdict_class = fault ? CLASS_FALSE : CLASS_NO_FAULT;
    end else if (race) begin
      verdict_class = CLASS_RACE;
    end else if (pointer_tag != current_tag) begin
      verdict_class = fault ? CLASS_FAULT : CLASS_MISSED;
    end else begin
      verdict_class = fault ? CLASS_FALSE : CLASS_NO_FAULT;
    end
  end

  assign mismatch = return_check & ((verdict_class == CLASS_MISSED) | (verdict_class == CLASS_FALSE));

  // verdict registers
  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
      mismatch_valid <= 1'b0;
    end else begin
      count_valid <= return_check;
      mismatch_valid <= mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (return_check) begin
      count_agent <= return_record[AGENT_HI:AGENT_LO];
      count_class <= verdict_class;
    end
    if (mismatch) begin
      mismatch_data <= {return_record, return_shadow, 1'b0, tick, cycle_count};
    end
  end

  assign busy = stage2_valid | stage3_valid | stage4_valid | return_check | return_config
              | count_valid | mismatch_valid;

endmodule
