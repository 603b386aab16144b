// Register file of the row in the core clock domain, with its side of the register handshake.
module opn_reg_core (
  input  logic        clk,
  input  logic        rst_n,          // synchronized core reset
  input  logic        reg_rst_n,      // raw register port reset
  input  logic        test_mode,
  input  logic [2:0]  row_id,
  input  logic        req,            // level from the reg_clk domain
  input  logic        req_we,
  input  logic [9:0]  req_addr,
  input  logic [15:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  input  logic [13:0] entries,
  input  logic [15:0] noroom,
  input  logic [15:0] clash,
  input  logic        keep_error,
  output logic [1:0]  split,
  output logic        clear           // store clear pulse, head of the configuration chain
);

  // REGISTER MAP
  localparam logic [9:0] A_SPLIT  = 10'h001;
  localparam logic [9:0] A_STATUS = 10'h002;
  localparam logic [9:0] A_LIMIT  = 10'h003;
  localparam logic [9:0] A_MASK   = 10'h004;
  localparam logic [9:0] A_QUOTA  = 10'h005;
  localparam logic [9:0] A_ALLOC  = 10'h006;
  localparam logic [9:0] A_FREE   = 10'h007;
  localparam logic [9:0] A_LIVE   = 10'h008;
  localparam logic [9:0] A_ENTRY  = 10'h009;
  localparam logic [9:0] A_NOROOM = 10'h00A;
  localparam logic [9:0] A_CLASH  = 10'h00B;
  localparam logic [9:0] A_CLEAR  = 10'h00C;

  // Edges from the execute edge of a CLEAR write to its acknowledge. The last partition writes its last set
  // 265 edges after the execute edge (eight chain stages, one edge to start, 256 sets).
  localparam int CLEAR_WAIT = 272;

  typedef enum logic [1:0] {
    IDLE,
    EXEC,
    WAIT,
    DONE
  } state_t;

  logic        front_ready;      // front end out of reset, as seen in clk
  logic        req_seen;

  state_t      state_q;
  logic        armed_q;          // request seen low since reset or the last action
  logic        act;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        cmd_we_q;
  logic [9:0]  cmd_addr_q;
  logic [15:0] cmd_wdata_q;

  logic [1:0]  split_q;
  logic [2:0]  status_q;
  logic [5:0]  limit_q;
  logic [7:0]  mask_q;
  logic [15:0] quota_q;
  logic [31:0] read_word;
  logic        write_exec;
  logic        read_exec;
  logic        split_idle;
  logic        split_refused;
  logic [2:0]  status_clear;
  logic [2:0]  status_set;

  logic        clear_start;
  logic        clear_q;
  logic [8:0]  clear_wait_q;
  logic        clear_done;
  logic        alloc_start;
  logic        free_start;
  logic        alloc_busy;
  logic        alloc_done;
  logic        alloc_fail;
  logic [7:0]  alloc_id;
  logic        free_error;
  logic [5:0]  live_count;
  logic [31:0] live;

  // RESET AND REQUEST SYNCHRONIZERS
  opn_reset_sync u_front_reset_sync (
    .clk        (clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (front_ready)
  );

  // The request synchronizer is never reset, so that the core sees the true
  // request level while it is in reset and can tell a stale request.
  opn_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_seen)
  );

  // COMMAND CAPTURE
  assign act = (state_q == IDLE) & req_seen & armed_q & ~alloc_busy;

  always_ff @(posedge clk) begin
    if (act) begin
      cmd_we_q    <= req_we;
      cmd_addr_q  <= req_addr;
      cmd_wdata_q <= req_wdata;
    end
  end

  // DECODE
  assign write_exec = (state_q == EXEC) & cmd_we_q;
  assign read_exec = (state_q == EXEC) & ~cmd_we_q;
  assign split_idle = (live_count == 6'd0) & (entries == 14'd0);
  assign split_refused = write_exec & (cmd_addr_q == A_SPLIT) & ~split_idle;
  assign alloc_start = read_exec & (cmd_addr_q == A_ALLOC);
  assign free_start = write_exec & (cmd_addr_q == A_FREE);
  assign clear_start = write_exec & (cmd_addr_q == A_CLEAR);

  always_comb begin
    case (cmd_addr_q)
      A_SPLIT:  read_word = {30'd0, split_q};
      A_STATUS: read_word = {29'd0, status_q};
      A_LIMIT:  read_word = {26'd0, limit_q};
      A_MASK:   read_word = {24'd0, mask_q};
      A_QUOTA:  read_word = {16'd0, quota_q};
      A_LIVE:   read_word = live;
      A_ENTRY:  read_word = {18'd0, entries};
      A_NOROOM: read_word = {16'd0, noroom};
      A_CLASH:  read_word = {16'd0, clash};
      default:  read_word = 32'd0;
    endcase
  end

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n || !front_ready) begin
      state_q <= IDLE;
      armed_q <= ~req_seen;
      ack_q   <= 1'b0;
    end else begin
      if (!req_seen) begin
        armed_q <= 1'b1;
      end else if (act) begin
        armed_q <= 1'b0;
      end
      case (state_q)
        IDLE: begin
          if (act) begin
            state_q <= EXEC;
          end
        end
        EXEC: begin
          if (alloc_start || free_start || clear_start) begin
            state_q <= WAIT;
          end else begin
            ack_q   <= 1'b1;
            state_q <= DONE;
          end
        end
        WAIT: begin
          if (alloc_done || clear_done) begin
            ack_q   <= 1'b1;
            state_q <= DONE;
          end
        end
        default: begin
          if (!req_seen) begin
            ack_q   <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // The answer has no reset, so that a core reset never changes it while the
  // front end may still be taking it.
  always_ff @(posedge clk) begin
    if (read_exec && !alloc_start) begin
      rdata_q <= read_word;
    end else if (write_exec) begin
      rdata_q <= 32'd0;
    end else if (state_q == WAIT && alloc_done) begin
      rdata_q <= cmd_we_q ? 32'd0 : {alloc_fail, 23'd0, alloc_id};
    end
  end

  assign ack = ack_q;
  assign ack_rdata = rdata_q;

  // CONTROL REGISTERS
  // A new event sets its STATUS bit even in the cycle of a clear.
  assign status_clear = (write_exec && cmd_addr_q == A_STATUS) ? cmd_wdata_q[2:0] : 3'd0;
  assign status_set = {keep_error, free_error, split_refused};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_q  <= 2'd0;
      status_q <= 3'd0;
      limit_q  <= 6'd32;
      mask_q   <= 8'hFF;
      quota_q  <= 16'hAAAA;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
      if (write_exec) begin
        case (cmd_addr_q)
          A_SPLIT: begin
            if (split_idle) begin
              split_q <= cmd_wdata_q[1:0];
            end
          end
          A_LIMIT: limit_q <= cmd_wdata_q[5:0];
          A_MASK:  mask_q <= cmd_wdata_q[7:0];
          A_QUOTA: quota_q <= cmd_wdata_q[15:0];
          default: ;
        endcase
      end
    end
  end

  assign split = split_q;

  // STORE CLEAR
  assign clear_done = (cmd_addr_q == A_CLEAR) & (clear_wait_q == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q      <= 1'b0;
      clear_wait_q <= '0;
    end else begin
      clear_q <= clear_start;
      if (clear_start) begin
        clear_wait_q <= 9'(CLEAR_WAIT - 1);
      end else if (clear_wait_q != '0) begin
        clear_wait_q <= clear_wait_q - 1'b1;
      end
    end
  end

  assign clear = clear_q;

  // CONTEXT ALLOCATOR
  opn_ctx_alloc u_alloc (
    .clk         (clk),
    .rst_n       (rst_n),
    .row_id      (row_id),
    .split       (split_q),
    .class_mask  (mask_q),
    .quota       (quota_q),
    .limit       (limit_q),
    .alloc_start (alloc_start),
    .free_start  (free_start),
    .free_id     (cmd_wdata_q[7:0]),
    .busy        (alloc_busy),
    .done        (alloc_done),
    .alloc_fail  (alloc_fail),
    .alloc_id    (alloc_id),
    .free_error  (free_error),
    .live_count  (live_count),
    .live        (live)
  );

  // ASSERTIONS
  a_act_armed : assert property (@(posedge clk) disable iff (!rst_n || !front_ready)
    act |-> armed_q);
  a_act_once : assert property (@(posedge clk) disable iff (!rst_n || !front_ready)
    act |=> !armed_q);
  a_ack_with_request : assert property (@(posedge clk) disable iff (!rst_n || !front_ready)
    $rose(ack_q) |-> $past(state_q != IDLE));
  a_answer_stable : assert property (@(posedge clk) disable iff (!rst_n || !front_ready)
    (ack_q && $past(ack_q)) |-> $stable(rdata_q));

endmodule
