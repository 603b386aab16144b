// Register port front end in the reg_clk domain, with the handshake to the core clock domain.
module opn_reg_front (
  input  logic        reg_clk,
  input  logic        reg_rst_n,      // raw
  input  logic        rst_n,          // raw core reset
  input  logic        test_mode,
  input  logic [2:0]  row_id,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,      // no register takes the upper half
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        core_req,
  output logic        core_we,
  output logic [9:0]  core_addr,
  output logic [15:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  localparam logic [15:0] ID_CODE = 16'h0C4E;
  localparam logic [7:0]  VERSION = 8'h01;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    DONE
  } state_t;

  logic        front_rst_n;
  logic        core_ready;       // core out of reset, as seen in reg_clk
  logic        ack_seen;
  logic [31:0] id_word;

  state_t      state_q;
  logic        armed_q;          // reg_req seen low during or since reset
  logic        dropped_q;        // reg_req seen low while the access is in the core
  logic        reset_last_q;     // front end in reset in the previous cycle
  logic        capture;
  logic        abort;
  logic        local_access;
  logic        aborted_q;        // ID bit 4, write 1 to clear
  logic        req_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        hold_we_q;
  logic [9:0]  hold_addr_q;
  logic [15:0] hold_wdata_q;

  // RESETS AND SYNCHRONIZERS
  opn_reset_sync u_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (front_rst_n)
  );

  opn_reset_sync u_core_reset_sync (
    .clk        (reg_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_ready)
  );

  // The acknowledge synchronizer is never reset, so that it shows the core's
  // true acknowledge from the first cycle after either reset.
  opn_sync2 u_ack_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // ACCESS CAPTURE
  assign capture = (state_q == IDLE) & reg_req & armed_q;
  assign local_access = reg_addr == 10'd0;
  assign id_word = {ID_CODE, VERSION, 3'd0, aborted_q, row_id, ~core_ready};

  // A request held high through a whole front end reset may be one that the
  // core has already served. It is answered at once with all ones and never
  // passed to the core, so that it neither acts twice nor hangs the host.
  assign abort = (state_q == IDLE) & reg_req & ~armed_q;

  // Held data has no reset, so that a front end reset never changes it while
  // the core may still be taking it.
  always_ff @(posedge reg_clk) begin
    if (capture) begin
      hold_we_q    <= reg_we;
      hold_addr_q  <= reg_addr;
      hold_wdata_q <= reg_wdata[15:0];
    end
  end

  // HANDSHAKE
  // A host that lowers reg_req in any cycle of the reset can raise it again in
  // the first cycle after reg_rst_n rises and is served normally.
  always_ff @(posedge reg_clk) begin
    reset_last_q <= ~front_rst_n;
  end

  always_ff @(posedge reg_clk) begin
    if (!front_rst_n) begin
      state_q <= IDLE;
      armed_q <= ~reg_req | (armed_q & reset_last_q);
      dropped_q <= 1'b0;
      req_q   <= 1'b0;
      ack_q   <= 1'b0;
      rdata_q <= '0;
      aborted_q <= 1'b0;
    end else begin
      if (!reg_req) begin
        armed_q <= 1'b1;
      end
      case (state_q)
        IDLE: begin
          if (abort) begin
            rdata_q <= '1;
            ack_q   <= 1'b1;
            aborted_q <= 1'b1;
            state_q <= DONE;
          end else if (capture && local_access) begin
            rdata_q <= reg_we ? 32'd0 : id_word;
            ack_q   <= 1'b1;
            if (reg_we && reg_wdata[4]) begin
              aborted_q <= 1'b0;
            end
            state_q <= DONE;
          end else if (capture) begin
            dropped_q <= 1'b0;
            state_q <= ISSUE;
          end
        end
        ISSUE: begin
          if (!reg_req) begin
            dropped_q <= 1'b1;
          end
          if (core_ready && !ack_seen) begin
            req_q   <= 1'b1;
            state_q <= WAIT;
          end
        end
        // An access that the host dropped still completes in the core. Its
        // answer is loaded without reg_ack, and the front end returns to IDLE
        // at once, so that a request raised meanwhile is captured as a new
        // access.
        WAIT: begin
          if (!reg_req) begin
            dropped_q <= 1'b1;
          end
          if (ack_seen) begin
            rdata_q <= core_rdata;
            req_q   <= 1'b0;
            if (dropped_q || !reg_req) begin
              state_q <= IDLE;
            end else begin
              ack_q   <= 1'b1;
              state_q <= DONE;
            end
          end else if (!core_ready) begin
            req_q   <= 1'b0;
            state_q <= ISSUE;
          end
        end
        default: begin
          if (!reg_req) begin
            ack_q   <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign reg_rdata = rdata_q;
  assign reg_ack = ack_q;
  assign core_req = req_q;
  assign core_we = hold_we_q;
  assign core_addr = hold_addr_q;
  assign core_wdata = hold_wdata_q;

  // ASSERTIONS
  a_ack_needs_request : assert property (@(posedge reg_clk) disable iff (!front_rst_n)
    $rose(ack_q) |-> $past(reg_req));
  a_abort_not_issued : assert property (@(posedge reg_clk) disable iff (!front_rst_n)
    abort |=> !req_q);
  a_ack_falls_after_request : assert property (@(posedge reg_clk) disable iff (!front_rst_n)
    $fell(ack_q) |-> $past(!reg_req));
  a_request_after_ack_low : assert property (@(posedge reg_clk) disable iff (!front_rst_n)
    $rose(req_q) |-> $past(!ack_seen && core_ready));
  a_no_ack_after_drop : assert property (@(posedge reg_clk) disable iff (!front_rst_n)
    (state_q == WAIT && dropped_q) |=> !ack_q);
  a_hold_stable : assert property (@(posedge reg_clk) disable iff (!front_rst_n)
    req_q |-> ($stable(hold_we_q) && $stable(hold_addr_q) && $stable(hold_wdata_q)));

endmodule
