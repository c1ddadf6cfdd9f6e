module mtx_generator
  import mtx_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         run,
  input  logic         init_done,
  input  logic [7:0]   mix,
  input  logic [12:0]  granule_mask,
  input  logic [7:0]   agent_enable,
  input  logic [1:0]   beat_size,
  input  logic [15:0]  seed,
  input  logic         seed_load,

  output logic         stim_valid,
  output logic [127:0] stim_data,
  input  logic         stim_ready,

  output logic         update_request,
  output logic [12:0]  update_granule,
  output logic [3:0]   update_tag,
  input  logic         update_grant,
  output logic         stim_wait,
  output logic         busy
);

  localparam int AGENTS = 8;
  localparam int SLOTS = 4;

  // agents
  logic                    issuing;
  logic [AGENTS-1:0]       proposal_valid;
  logic [AGENTS-1:0]       proposal_update;
  logic [AGENTS-1:0][31:0] proposal_record;
  logic [AGENTS-1:0]       loading;
  logic [AGENTS-1:0]       pick;
  logic [AGENTS-1:0]       take;
  logic                    pack;

  assign issuing = run & init_done;

  for (genvar agent = 0; agent < AGENTS; agent++) begin : g_agent
    mtx_agent #(
      .AGENT(agent)
    ) u_agent (
      .clk(clk),
      .reset(reset),
      .seed_load(seed_load),
      .seed(seed),
      .granule_mask(granule_mask),
      .mix(mix),
      .propose(issuing & agent_enable[agent]),
      .take(take[agent]),
      .proposal_valid(proposal_valid[agent]),
      .proposal_update(proposal_update[agent]),
      .proposal_record(proposal_record[agent]),
      .loading(loading[agent])
    );
  end

  // beat packing in rotating order, one tag update at most. every agent finds
  // its place from the agents ahead of it at once, rather than by a scan
  logic [AGENTS-1:0]             first_agent;
  logic [AGENTS-1:0]             first_agent_next;
  logic [AGENTS-1:0][AGENTS-1:0] ahead;
  logic [AGENTS-1:0]             offer;
  logic [AGENTS-1:0]             eligible;
  logic [AGENTS-1:0][2:0]        place;
  logic [SLOTS-1:0][31:0]        beat;
  logic                          beat_update;
  logic [31:0]                   update_record;

  assign offer = proposal_valid & agent_enable;

  // the order is kept as a matrix, in which ahead[agent][other] is set when
  // other comes before agent, counting from the first agent
  function automatic logic [AGENTS-1:0][AGENTS-1:0] order(input logic [AGENTS-1:0] first_onehot);
    for (int agent = 0; agent < AGENTS; agent++) begin
      for (int other = 0; other < AGENTS; other++) begin
        order[agent][other] = 1'b0;
        for (int first = 0; first < AGENTS; first++) begin
          if (3'(other - first) < 3'(agent - first)) begin
            order[agent][other] = order[agent][other] | first_onehot[first];
          end
        end
      end
    end
  endfunction

  assign first_agent_next = {first_agent[AGENTS-2:0], first_agent[AGENTS-1]};

  always_comb begin
    for (int agent = 0; agent < AGENTS; agent++) begin
      eligible[agent] = offer[agent] & ~(proposal_update[agent] & (|(ahead[agent] & offer & proposal_update)));
    end
    for (int agent = 0; agent < AGENTS; agent++) begin
      place[agent] = '0;
      for (int other = 0; other < AGENTS; other++) begin
        place[agent] = place[agent] + 3'(ahead[agent][other] & eligible[other]);
      end
      pick[agent] = eligible[agent] & (place[agent] <= 3'(beat_size));
    end
  end

  always_comb begin
    beat = '0;
    update_record = '0;
    for (int agent = 0; agent < AGENTS; agent++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (pick[agent] && place[agent] == 3'(slot)) begin
          beat[slot] = beat[slot] | proposal_record[agent];
        end
      end
      if (pick[agent] && proposal_update[agent]) begin
        update_record = update_record | proposal_record[agent];
      end
    end
  end

  assign beat_update = |(pick & proposal_update);

  // issue register and update port
  logic         issue_valid;
  logic [127:0] issue_data;
  logic         issue_update;
  logic         output_free;
  logic         move;

  // an update asks only while the output register is empty. asking while the
  // beat ahead is being taken would put stim_ready in front of the crossbar
  assign output_free = ~stim_valid | stim_ready;
  assign update_request = issue_valid & issue_update & ~stim_valid;
  assign move = issue_update ? update_request & update_grant : issue_valid & output_free;
  assign pack = (~issue_valid | move) & issuing & (|offer);
  assign take = pick & {AGENTS{pack}};

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      first_agent <= 8'b0000_0001;
      ahead <= order(8'b0000_0001);
    end else if (pack) begin
      issue_valid <= 1'b1;
      first_agent <= first_agent_next;
      ahead <= order(first_agent_next);
    end else if (move) begin
      issue_valid <= 1'b0;
    end
    if (pack) begin
      issue_data <= beat;
      issue_update <= beat_update;
      update_granule <= update_record[GRANULE_HI:GRANULE_LO];
      update_tag <= update_record[TAG_HI:TAG_LO];
    end
  end

  // stim output register
  always_ff @(posedge clk) begin
    if (reset) begin
      stim_valid <= 1'b0;
    end else if (move) begin
      stim_valid <= 1'b1;
    end else if (stim_ready) begin
      stim_valid <= 1'b0;
    end
    if (move) begin
      stim_data <= issue_data;
    end
  end

  assign stim_wait = stim_valid & ~stim_ready;
  assign busy = issue_valid | stim_valid | (|proposal_valid) | (|loading);

endmodule
