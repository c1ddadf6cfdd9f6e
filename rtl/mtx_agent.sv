module mtx_agent
  import mtx_pkg::*;
#(
  parameter int AGENT = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        seed_load,
  input  logic [15:0] seed,
  input  logic [12:0] granule_mask,
  input  logic [7:0]  mix,
  input  logic        propose,
  input  logic        take,
  output logic        proposal_valid,
  output logic        proposal_update,
  output logic [31:0] proposal_record,
  output logic        loading
);

  localparam int POINTERS = 8;
  localparam logic [15:0] SEED_OFFSET = 16'((AGENT + 1) * 16'h1357);

  // x^16 + x^14 + x^13 + x^11 + 1, moved on by a whole word per draw
  function automatic logic [15:0] lfsr_advance(input logic [15:0] value);
    logic [15:0] state;
    state = value;
    for (int step = 0; step < 16; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state;
  endfunction

  logic [15:0] lfsr;
  logic [15:0] draw;
  logic [15:0] second_draw;
  logic [15:0] seed_value;

  assign draw = lfsr;
  assign second_draw = lfsr_advance(lfsr);
  assign seed_value = ((seed ^ SEED_OFFSET) == 16'd0) ? 16'd1 : (seed ^ SEED_OFFSET);

  // pointer pool
  logic [POINTERS-1:0][12:0] pool_granule;
  logic [POINTERS-1:0][3:0]  pool_tag;
  logic [2:0]                load_index;
  logic [6:0]                sequence_number;

  // proposal
  logic [1:0]  proposal_op;
  logic [3:0]  proposal_tag;
  logic [12:0] proposal_granule;
  logic [2:0]  proposal_index;

  logic [2:0]  pick_index;
  logic [12:0] pointer_granule;
  logic [3:0]  pointer_tag;
  logic        draw_update;
  logic        draw_store;
  logic [1:0]  draw_op;
  logic [3:0]  draw_tag;
  logic [12:0] draw_granule;
  logic        refill;

  assign pick_index = draw[2:0];
  assign draw_update = draw[6:3] < mix[3:0];
  assign draw_store = draw[11:8] < mix[7:4];

  // a retag taken this cycle changes the pointer that the next draw may pick
  always_comb begin
    pointer_granule = pool_granule[pick_index];
    pointer_tag = pool_tag[pick_index];
    if (proposal_valid && proposal_op == OP_RETAG && proposal_index == pick_index) begin
      pointer_granule = proposal_granule;
      pointer_tag = proposal_tag;
    end
  end

  always_comb begin
    draw_op = draw_store ? OP_STORE : OP_LOAD;
    draw_tag = pointer_tag;
    draw_granule = pointer_granule;
    if (draw_update) begin
      draw_op = draw[7] ? OP_RETAG : OP_TAG_WRITE;
      draw_tag = draw[15:12];
    end
    if (draw_update && draw[7] && second_draw[13]) begin
      draw_granule = second_draw[12:0] & granule_mask;
    end
  end

  assign refill = propose & ~loading & (~proposal_valid | take);

  always_ff @(posedge clk) begin
    if (reset | seed_load) begin
      lfsr <= seed_value;
      loading <= 1'b1;
      load_index <= '0;
      sequence_number <= '0;
      proposal_valid <= 1'b0;
    end else if (loading) begin
      pool_granule[load_index] <= draw[12:0] & granule_mask;
      pool_tag[load_index] <= '0;
      lfsr <= second_draw;
      load_index <= load_index + 3'd1;
      loading <= load_index != 3'(POINTERS - 1);
    end else begin
      if (take) begin
        sequence_number <= sequence_number + 7'd1;
      end
      if (take && proposal_op == OP_RETAG) begin
        pool_granule[proposal_index] <= proposal_granule;
        pool_tag[proposal_index] <= proposal_tag;
      end
      if (refill) begin
        proposal_valid <= 1'b1;
        proposal_op <= draw_op;
        proposal_tag <= draw_tag;
        proposal_granule <= draw_granule;
        proposal_index <= pick_index;
        lfsr <= lfsr_advance(second_draw);
      end else if (take | ~propose) begin
        proposal_valid <= 1'b0;
      end
    end
  end

  assign proposal_update = proposal_op[1];
  assign proposal_record = {KIND_COMPLETION, 3'(AGENT), proposal_op, 1'b0, proposal_tag,
                            proposal_granule, sequence_number};

endmodule
