// ============================================================================
// ore_seq_alloc.sv    Tail pointers, pool credits and grants
// ============================================================================

module ore_seq_alloc (
  input  logic              clk,
  input  logic              reset,

  // Oldest accepted request
  input  logic              request_valid,
  input  logic [3:0]        request_queue,
  output logic              request_taken,

  // Grant port
  output logic              gnt_valid,
  output logic [5:0]        gnt_num,
  input  logic              gnt_ready,

  // Fragment reservation
  input  logic [2:0]        reserve_request,
  output logic [2:0]        reserve,
  output logic              reserve_pending,

  // Window pointers with a wrap bit
  input  logic [15:0][6:0]  head,
  output logic [15:0][6:0]  tail,

  // Credit returns
  input  logic              close_valid,
  input  logic [2:0]        close_return,
  input  logic              fragment_freed,
  output logic [8:0]        credits_free
);

  // --------------------------------------------------------------------------
  // Grant decision
  // --------------------------------------------------------------------------

  logic [10:0]      open_numbers;
  logic [1:0]       held_valid;
  logic [1:0][5:0]  held_num;
  logic             grant_room;
  logic             window_full;
  logic             credit_ok;
  logic             grant;
  logic             grant_q;

  // Room counts only registered entries, so one entry may stay held
  assign grant_room  = ~held_valid[1];
  assign window_full = (tail[request_queue] ^ head[request_queue]) == 7'b100_0000;
  assign credit_ok   = grant_q ? credits_free >= {5'd0, reserve, 1'b0} : credits_free >= {6'd0, reserve};
  assign grant       = request_valid & grant_room & ~window_full & credit_ok & ~reserve_pending;

  assign request_taken = grant;

  // --------------------------------------------------------------------------
  // Tails
  // --------------------------------------------------------------------------

  // Incremented from the register alone, so that the grant only selects
  function automatic logic [6:0] plus_one (input logic [6:0] value);
    logic [6:0] carry;
    carry[0] = 1'b1;
    for (int position = 1; position < 7; position++)
      carry[position] = carry[position - 1] & value[position - 1];
    plus_one = value ^ carry;
  endfunction

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < 16; queue++) begin
      if (reset)
        tail[queue] <= 7'd0;
      else if (grant && request_queue == 4'(queue))
        tail[queue] <= plus_one(tail[queue]);
    end
  end

  // --------------------------------------------------------------------------
  // Reservation and credits
  // --------------------------------------------------------------------------

  // Counters take the grant and the returns one cycle late, as registered
  // events. The credit check allows for a grant still on its way in.
  // A new reservation is adopted once no granted number is still open.
  logic       close_valid_q;
  logic [2:0] close_return_q;

  assign reserve_pending = reserve_request != reserve;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_q        <= 1'b0;
      close_valid_q  <= 1'b0;
      close_return_q <= 3'd0;
      open_numbers   <= 11'd0;
      credits_free   <= 9'd256;
      reserve        <= 3'(ore_pkg::RESERVE_RESET);
    end
    else begin
      grant_q        <= grant;
      close_valid_q  <= close_valid;
      close_return_q <= close_valid ? close_return : 3'd0;
      open_numbers   <= open_numbers + 11'(grant_q) - 11'(close_valid_q);
      credits_free   <= credits_free + {6'd0, close_return_q} + {8'd0, fragment_freed} - (grant_q ? {6'd0, reserve} : 9'd0);
      if (reserve_pending && open_numbers == 11'd0 && !grant_q)
        reserve <= reserve_request;
    end
  end

  // --------------------------------------------------------------------------
  // Grant output, two entries
  // --------------------------------------------------------------------------

  logic       held_pop;
  logic [1:0] held_count;
  logic [1:0] held_target;

  assign held_pop    = held_valid[0] & gnt_ready;
  assign held_count  = 2'(held_valid[0]) + 2'(held_valid[1]);
  assign held_target = held_count - 2'(held_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 2'b00;
      held_num   <= '0;
    end
    else begin
      held_valid[0] <= (held_target != 2'd0) | grant;
      held_valid[1] <= (held_target == 2'd2) | (grant & held_target == 2'd1);
      if (held_pop && held_valid[1])
        held_num[0] <= held_num[1];
      else if (grant && held_target == 2'd0)
        held_num[0] <= tail[request_queue][5:0];
      if (grant && held_target == 2'd1)
        held_num[1] <= tail[request_queue][5:0];
    end
  end

  assign gnt_valid = held_valid[0];
  assign gnt_num   = held_num[0];

endmodule
