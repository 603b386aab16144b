// Matching unit of a partition with its input queue, two bank pairs and the eject stage.
module opn_match
  import opn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cfg_valid,
  input  logic [1:0]             split,
  input  logic                   clear,         // restart the store clear, one cycle
  input  logic [FLIT_W-1:0]      in_flit,
  input  logic                   in_valid,
  output logic                   in_credit,
  output logic [PES*EJECT_W-1:0] ej_data,
  output logic [PES-1:0]         ej_valid,
  input  logic [PES-1:0]         ej_ready,
  output logic [10:0]            entries,
  output logic [EVENTS_W-1:0]    noroom_count,
  output logic [EVENTS_W-1:0]    clash_count
);

  // STORE CLEAR
  logic       clearing;
  logic [7:0] clear_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_set <= '0;
    end else if (clear) begin
      clearing <= 1'b1;
      clear_set <= '0;
    end else if (clearing) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  // INPUT QUEUE
  logic              queue_valid;
  logic              head_valid;
  logic [FLIT_W-1:0] head_flit;
  logic              pop;

  opn_match_queue u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (in_valid),
    .push_flit (in_flit),
    .pop       (pop),
    .not_empty (queue_valid),
    .head_flit (head_flit)
  );

  // The head also waits in the cycle of the clear pulse, so that no lookup reaches M1 once the clear runs.
  assign head_valid = queue_valid && !clearing && !clear;

  // CREDITS
  // The clear outlasts CREDIT_START, so no separate delay count is kept before the start credits.
  // A dequeue credit goes first, and a start credit that meets one waits a cycle.
  logic [CNT_W-1:0] start_credits;
  logic             start_credit;

  assign start_credit = !clearing && cfg_valid && (start_credits != '0) && !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_credits <= CNT_W'(DEPTH);
      in_credit <= 1'b0;
    end else begin
      in_credit <= pop || start_credit;
      if (start_credit) begin
        start_credits <= start_credits - 1'b1;
      end
    end
  end

  // PIPELINE
  logic [1:0]                  read;
  logic [7:0]                  read_set;
  logic [1:0]                  lookup;
  logic [7:0]                  lookup_set;
  logic [7:0]                  lookup_ctx;
  logic [9:0]                  lookup_instr;
  logic [S_VALID-1:0]          lookup_word;
  logic [1:0][1:0]             hit;
  logic [1:0][1:0]             held;
  logic [1:0][31:0]            found_data;
  logic [1:0][2:0]             found_dtype;
  logic [1:0]                  found_side;
  logic [PES-1:0][EJECT_CNT_W-1:0] eject_used;
  logic                        eject_write;
  logic [1:0]                  eject_pe;
  logic [EJECT_W-1:E_SEQ_HI+1] eject_word;
  logic                        entry_added;
  logic                        entry_removed;
  logic                        noroom_event;
  logic                        clash_event;

  opn_match_pipe u_pipe (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .split         (split),
    .head_valid    (head_valid),
    .head_flit     (head_flit),
    .pop           (pop),
    .read          (read),
    .read_set      (read_set),
    .lookup        (lookup),
    .lookup_set    (lookup_set),
    .lookup_ctx    (lookup_ctx),
    .lookup_instr  (lookup_instr),
    .lookup_word   (lookup_word),
    .hit           (hit),
    .held          (held),
    .found_data    (found_data),
    .found_dtype   (found_dtype),
    .found_side    (found_side),
    .eject_used    (eject_used),
    .eject_write   (eject_write),
    .eject_pe      (eject_pe),
    .eject_word    (eject_word),
    .entry_added   (entry_added),
    .entry_removed (entry_removed),
    .noroom_event  (noroom_event),
    .clash_event   (clash_event)
  );

  // BANK PAIRS
  for (genvar b = 0; b < 2; b++) begin : g_pair
    opn_bank_pair u_pair (
      .clk          (clk),
      .rst_n        (rst_n),
      .clearing     (clearing),
      .clear_set    (clear_set),
      .read         (read[b]),
      .read_set     (read_set),
      .lookup       (lookup[b]),
      .lookup_set   (lookup_set),
      .lookup_ctx   (lookup_ctx),
      .lookup_instr (lookup_instr),
      .lookup_word  (lookup_word),
      .hit          (hit[b]),
      .held         (held[b]),
      .found_data   (found_data[b]),
      .found_dtype  (found_dtype[b]),
      .found_side   (found_side[b])
    );
  end

  // EJECT
  opn_eject u_eject (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (eject_write),
    .write_pe   (eject_pe),
    .write_word (eject_word),
    .used       (eject_used),
    .ej_data    (ej_data),
    .ej_valid   (ej_valid),
    .ej_ready   (ej_ready)
  );

  // STATUS COUNTERS
  // The count's two steps are written bit by bit from the register, so that synthesis does not share one adder
  // behind the event select, which put an 11-bit carry chain after the M2 registers.
  logic [10:0] entries_up;
  logic [10:0] entries_down;

  assign entries_up[0] = !entries[0];
  assign entries_down[0] = !entries[0];

  for (genvar i = 1; i < 11; i++) begin : g_step
    assign entries_up[i] = entries[i] ^ (&entries[i-1:0]);
    assign entries_down[i] = entries[i] ^ !(|entries[i-1:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      entries <= '0;
    end else if (entry_added) begin
      entries <= entries_up;
    end else if (entry_removed) begin
      entries <= entries_down;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noroom_count <= '0;
      clash_count <= '0;
    end else begin
      if (noroom_event) begin
        noroom_count <= noroom_count + 1'b1;
      end
      if (clash_event) begin
        clash_count <= clash_count + 1'b1;
      end
    end
  end

  // CHECKS
  a_entries_range: assert property (@(posedge clk) disable iff (!rst_n)
    entries <= 11'd1024);

  a_entries_no_wrap: assert property (@(posedge clk) disable iff (!rst_n)
    !(entry_added && entries == 11'd1024) && !(entry_removed && entries == '0));

  a_no_token_before_credit: assert property (@(posedge clk) disable iff (!rst_n)
    (start_credits == CNT_W'(DEPTH)) |-> !in_valid);

endmodule
