// Context allocator of the row, with class quotas and a limit on live contexts.
module opn_ctx_alloc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  row_id,
  input  logic [1:0]  split,
  input  logic [7:0]  class_mask,
  input  logic [15:0] quota,         // two bits per class
  input  logic [5:0]  limit,
  input  logic        alloc_start,
  input  logic        free_start,
  input  logic [7:0]  free_id,
  output logic        busy,
  output logic        done,
  output logic        alloc_fail,
  output logic [7:0]  alloc_id,
  output logic        free_error,
  output logic [5:0]  live_count,
  output logic [31:0] live
);

  localparam int IDS     = 32;
  localparam int CLASSES = 8;

  logic [IDS-1:0]          live_q;
  logic [5:0]              live_count_q;
  logic [CLASSES-1:0][1:0] class_count_q;   // at most the quota, so at most 3
  logic [CLASSES-1:0]      class_open;
  logic [IDS-1:0]          eligible;
  logic                    room;

  logic                    search_valid_q;
  logic [IDS-1:0]          eligible_q;
  logic                    room_q;
  logic                    pick_valid_q;
  logic                    pick_found_q;
  logic [4:0]              pick_index_q;
  logic                    first_found;
  logic [4:0]              first_index;

  logic [4:0]              free_index;
  logic                    free_ok;
  logic [2:0]              free_class;
  logic [2:0]              pick_class;

  logic                    done_q;
  logic                    fail_q;
  logic [7:0]              id_q;
  logic                    free_error_q;

  // CLASS OF AN INDEX
  function automatic logic [2:0] class_of(input logic [4:0] index, input logic [1:0] split_bits);
    logic [2:0] select;
    select = '0;
    for (int b = 0; b < 3; b++) begin
      if (b < int'(split_bits)) begin
        select[b] = index[b];
      end
    end
    return select;
  endfunction

  // SEARCH STAGE
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      class_open[c] = class_mask[c] & (class_count_q[c] < quota[2*c +: 2]);
    end
    for (int i = 0; i < IDS; i++) begin
      eligible[i] = ~live_q[i] & class_open[class_of(5'(i), split)];
    end
  end

  assign room = live_count_q < limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_valid_q <= 1'b0;
    end else begin
      search_valid_q <= alloc_start;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_start) begin
      eligible_q <= eligible;
      room_q     <= room;
    end
  end

  // PICK STAGE
  always_comb begin
    first_found = 1'b0;
    first_index = '0;
    for (int i = IDS - 1; i >= 0; i--) begin
      if (eligible_q[i]) begin
        first_found = 1'b1;
        first_index = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= search_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (search_valid_q) begin
      pick_found_q <= first_found & room_q;
      pick_index_q <= first_index;
    end
  end

  // FREE CHECK
  assign free_index = free_id[4:0];
  assign free_ok = (free_id[7:5] == row_id) & live_q[free_index];
  assign free_class = class_of(free_index, split);
  assign pick_class = class_of(pick_index_q, split);

  // COMMIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q        <= '0;
      live_count_q  <= '0;
      class_count_q <= '0;
      done_q        <= 1'b0;
      fail_q        <= 1'b0;
      id_q          <= '0;
      free_error_q  <= 1'b0;
    end else begin
      done_q <= pick_valid_q | free_start;
      if (pick_valid_q) begin
        fail_q <= ~pick_found_q;
        id_q   <= pick_found_q ? {row_id, pick_index_q} : 8'd0;
        if (pick_found_q) begin
          live_q[pick_index_q]      <= 1'b1;
          live_count_q              <= live_count_q + 1'b1;
          class_count_q[pick_class] <= class_count_q[pick_class] + 1'b1;
        end
      end
      free_error_q <= free_start & ~free_ok;
      if (free_start && free_ok) begin
        live_q[free_index]        <= 1'b0;
        live_count_q              <= live_count_q - 1'b1;
        class_count_q[free_class] <= class_count_q[free_class] - 1'b1;
      end
    end
  end

  assign busy = search_valid_q | pick_valid_q | done_q;
  assign done = done_q;
  assign alloc_fail = fail_q;
  assign alloc_id = id_q;
  assign free_error = free_error_q;
  assign live_count = live_count_q;
  assign live = live_q;

  // ASSERTIONS
  a_one_request : assert property (@(posedge clk) disable iff (!rst_n)
    !(alloc_start && free_start));
  a_start_idle : assert property (@(posedge clk) disable iff (!rst_n)
    (alloc_start || free_start) |-> !busy);
  a_count_matches : assert property (@(posedge clk) disable iff (!rst_n)
    live_count_q == 6'($countones(live_q)));
  a_pick_free : assert property (@(posedge clk) disable iff (!rst_n)
    (pick_valid_q && pick_found_q) |-> !live_q[pick_index_q]);

endmodule
