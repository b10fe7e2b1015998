// ============================================================================
// fte_front_regs.sv: control and status registers
// ============================================================================

module fte_front_regs
  import fte_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  init_done,
  input  logic                  update_busy,

  input  logic                  cr_valid,
  input  logic                  cr_we,
  input  logic [REG_ADDR_W-1:0] cr_addr,
  input  logic [REG_DATA_W-1:0] cr_wdata,
  output logic                  cr_ack,
  output logic [REG_DATA_W-1:0] cr_rdata,

  input  logic                  outcome_valid,
  input  upd_status_t           outcome,
  input  logic [OWNER_W-1:0]    outcome_owner,
  input  logic [3:0]            outcome_opcode,

  output inj_mode_t             inject_mode,
  output logic                  inject_word,
  output logic [6:0]            inject_bit,
  input  logic                  inject_clear,

  output logic                  host_start,
  output logic [KEY_W-1:0]      host_key,
  input  logic                  host_busy,
  input  logic                  host_done,
  input  us_t                   host_status,

  output logic                  owner_read,
  output logic [OWNER_W-1:0]    owner_select,
  input  logic                  owner_granted,
  input  logic                  owner_data_valid,
  input  logic                  row_configured,
  input  logic                  row_grant,
  input  logic [USEQ_W-1:0]     row_sequence
);

  // ---------------------------------------------------------------- addresses
  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_STATUS      = 10'h001;
  localparam logic [9:0] WORD_UPD_STATUS  = 10'h002;
  localparam logic [9:0] WORD_UPD_COMMITS = 10'h003;
  localparam logic [9:0] WORD_UPD_REJECTS = 10'h004;
  localparam logic [9:0] WORD_ERR_INJECT  = 10'h005;
  localparam logic [9:0] WORD_HL_KEY0     = 10'h008;
  localparam logic [9:0] WORD_HL_KEY1     = 10'h009;
  localparam logic [9:0] WORD_HL_KEY2     = 10'h00A;
  localparam logic [9:0] WORD_HL_KEY3     = 10'h00B;
  localparam logic [9:0] WORD_HL_KEY4     = 10'h00C;
  localparam logic [9:0] WORD_HL_CMD      = 10'h00D;
  localparam logic [9:0] WORD_HL_RESULT   = 10'h00E;
  localparam logic [9:0] WORD_OWNER_SEL   = 10'h010;
  localparam logic [9:0] WORD_OWNER_INFO  = 10'h011;
  localparam logic [9:0] WORD_OWNER_SEQ   = 10'h012;

  localparam logic [15:0] ID_CODE  = 16'h4654;
  localparam logic [3:0]  REVISION = 4'd0;

  logic                  arrived;
  logic                  arrived_we;
  logic [9:0]            arrived_word;
  logic [REG_DATA_W-1:0] arrived_wdata;
  logic                  request;
  logic                  request_we;
  logic [9:0]            request_word;
  logic [REG_DATA_W-1:0] request_wdata;
  logic                  owner_waiting;

  logic                  owner_word;
  logic                  held;
  logic                  serve;
  logic                  owner_reply;
  logic                  ack_now;
  logic                  write_now;
  logic [REG_DATA_W-1:0] read_value;

  logic [REG_DATA_W-1:0] upd_status;
  logic [REG_DATA_W-1:0] upd_commits;
  logic [REG_DATA_W-1:0] upd_rejects;
  logic [9:0]            err_inject;
  logic [KEY_W-1:0]      hl_key;
  logic [REG_DATA_W-1:0] hl_result;

  // ---------------------------------------------------------------- request capture
  // The port is registered on plain flops, then held until the acknowledge.
  // The bridge sends no other request before it.
  always_ff @(posedge clk) begin
    arrived       <= cr_valid;
    arrived_we    <= cr_we;
    arrived_word  <= cr_addr[REG_ADDR_W-1:2];
    arrived_wdata <= cr_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (arrived) begin
      request <= 1'b1;
    end else if (ack_now) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arrived) begin
      request_we    <= arrived_we;
      request_word  <= arrived_word;
      request_wdata <= arrived_wdata;
    end
  end

  // ---------------------------------------------------------------- holding
  // Host lookups and owner reads wait for the end of the sweep. A new host
  // lookup also waits for the previous one, whose key is still in use.
  assign owner_word = (request_word == WORD_OWNER_INFO) | (request_word == WORD_OWNER_SEQ);
  assign held       = (((request_word == WORD_HL_CMD) | owner_word) & ~init_done)
                    | ((request_word == WORD_HL_CMD) & request_we & host_busy);
  assign serve      = request & ~held;

  assign owner_read  = serve & owner_word & ~request_we & ~owner_waiting;
  assign owner_reply = owner_waiting & owner_data_valid;
  assign ack_now     = owner_reply | (serve & ~(owner_word & ~request_we));
  assign write_now   = serve & request_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_waiting <= 1'b0;
    end else if (owner_granted) begin
      owner_waiting <= 1'b1;
    end else if (owner_reply) begin
      owner_waiting <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_inject   <= '0;
      owner_select <= '0;
      hl_key       <= '0;
    end else begin
      if (write_now && request_word == WORD_ERR_INJECT) begin
        err_inject <= request_wdata[9:0];
      end else if (inject_clear) begin
        err_inject <= '0;
      end
      if (write_now && request_word == WORD_OWNER_SEL) begin
        owner_select <= request_wdata[OWNER_W-1:0];
      end
      if (write_now && request_word == WORD_HL_KEY0) begin
        hl_key[31:0] <= request_wdata;
      end
      if (write_now && request_word == WORD_HL_KEY1) begin
        hl_key[63:32] <= request_wdata;
      end
      if (write_now && request_word == WORD_HL_KEY2) begin
        hl_key[95:64] <= request_wdata;
      end
      if (write_now && request_word == WORD_HL_KEY3) begin
        hl_key[127:96] <= request_wdata;
      end
      if (write_now && request_word == WORD_HL_KEY4) begin
        hl_key[143:128] <= request_wdata[15:0];
      end
    end
  end

  assign inject_mode = inj_mode_t'(err_inject[1:0]);
  assign inject_word = err_inject[2];
  assign inject_bit  = err_inject[9:3];

  assign host_key = hl_key;

  // The start is registered, which keeps the register decode off the host
  // lookup's control paths. The bridge cannot send the next request before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_start <= 1'b0;
    end else begin
      host_start <= write_now & (request_word == WORD_HL_CMD);
    end
  end

  // ---------------------------------------------------------------- status and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_status  <= '0;
      upd_commits <= '0;
      upd_rejects <= '0;
      hl_result   <= '0;
    end else begin
      if (outcome_valid) begin
        upd_status <= {1'b1, 11'd0, outcome_opcode, outcome_owner, 5'd0, outcome};
      end
      if (outcome_valid && outcome == UPD_COMMITTED) begin
        upd_commits <= upd_commits + 32'd1;
      end
      if (outcome_valid && outcome != UPD_COMMITTED) begin
        upd_rejects <= upd_rejects + 32'd1;
      end
      if (host_start) begin
        hl_result <= '0;
      end else if (host_done) begin
        hl_result <= {1'b1, 14'd0, host_status.hit, host_status.fault, host_status.action};
      end
    end
  end

  // ---------------------------------------------------------------- read data
  always_comb begin
    read_value = '0;
    case (request_word)
      WORD_ID:          read_value = {ID_CODE, 8'd0, 4'(WAYS), REVISION};
      WORD_STATUS:      read_value = {29'd0, host_busy, update_busy, init_done};
      WORD_UPD_STATUS:  read_value = upd_status;
      WORD_UPD_COMMITS: read_value = upd_commits;
      WORD_UPD_REJECTS: read_value = upd_rejects;
      WORD_ERR_INJECT:  read_value = {22'd0, err_inject};
      WORD_HL_KEY0:     read_value = hl_key[31:0];
      WORD_HL_KEY1:     read_value = hl_key[63:32];
      WORD_HL_KEY2:     read_value = hl_key[95:64];
      WORD_HL_KEY3:     read_value = hl_key[127:96];
      WORD_HL_KEY4:     read_value = {16'd0, hl_key[143:128]};
      WORD_HL_RESULT:   read_value = hl_result;
      WORD_OWNER_SEL:   read_value = {24'd0, owner_select};
      WORD_OWNER_INFO:  read_value = {30'd0, row_grant, row_configured};
      WORD_OWNER_SEQ:   read_value = row_sequence;
      default:          read_value = '0;
    endcase
    if (request_we) begin
      read_value = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_ack   <= 1'b0;
      cr_rdata <= '0;
    end else begin
      cr_ack   <= ack_now;
      cr_rdata <= ack_now ? read_value : '0;
    end
  end

endmodule
