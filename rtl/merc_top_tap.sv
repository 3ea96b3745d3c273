// IEEE 1149.1 TAP with BYPASS, IDCODE and a 48-bit MBIST data register. The controller, the
// instruction register and tdo are reset by trst_n directly; one shift register serves every data
// register. Update stages and tdo change on the falling edge of tck. The MBIST request is a level
// held until the core's acknowledge returns, whatever trst_n does meanwhile, and is cleared only
// while trst_n and rst_n are both low, as at power-up.
module merc_top_tap #(
  parameter logic [31:0] IDCODE = 32'h1000_0001
) (
  input  logic tck,
  input  logic trst_n,
  input  logic rst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // core side
  input  logic [47:0] mbist_status,
  output logic mbist_request,
  input  logic mbist_ack
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;

  logic tck_n;
  logic [3:0] state;
  logic [3:0] state_next;
  logic [3:0] ir_shift;
  logic [3:0] ir_shift_next;
  logic [3:0] ir;
  logic [3:0] ir_next;
  logic [47:0] dr;
  logic request_next;
  logic request_reset_n;
  logic tdo_next;
  logic [48:0] synced;
  logic [47:0] status;
  logic ack;
  logic select_idcode;
  logic select_mbist;

  assign tck_n = ~tck;

  // core status and acknowledge
  merc_sync #(
    .WIDTH(49)
  ) u_sync (
    .clk(tck),
    .d({mbist_ack, mbist_status}),
    .q(synced)
  );

  assign status = synced[47:0];
  assign ack = synced[48];

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  merc_top_tap_reg #(
    .WIDTH(4),
    .RESET_VALUE(TEST_LOGIC_RESET)
  ) u_state (
    .clk(tck),
    .reset_n(trst_n),
    .d(state_next),
    .q(state)
  );

  // instruction register
  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_shift_next = 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift_next = {tdi, ir_shift[3:1]};
    end
  end

  merc_top_tap_reg #(
    .WIDTH(4),
    .RESET_VALUE(4'b0001)
  ) u_ir_shift (
    .clk(tck),
    .reset_n(trst_n),
    .d(ir_shift_next),
    .q(ir_shift)
  );

  always_comb begin
    ir_next = ir;
    if (state == TEST_LOGIC_RESET) begin
      ir_next = IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir_next = ir_shift;
    end
  end

  merc_top_tap_reg #(
    .WIDTH(4),
    .RESET_VALUE(IR_IDCODE)
  ) u_ir (
    .clk(tck_n),
    .reset_n(trst_n),
    .d(ir_next),
    .q(ir)
  );

  assign select_idcode = (ir == IR_IDCODE);
  assign select_mbist = (ir == IR_MBIST);

  // data registers share one shift register; BYPASS uses bit 0
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_mbist) begin
        dr <= status;
      end else if (select_idcode) begin
        dr[31:0] <= IDCODE;
      end else begin
        dr[0] <= 1'b0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_mbist) begin
        dr <= {tdi, dr[47:1]};
      end else if (select_idcode) begin
        dr[31:0] <= {tdi, dr[31:1]};
      end else begin
        dr[0] <= tdi;
      end
    end
  end

  // MBIST request, the update stage of the MBIST register
  always_comb begin
    request_next = mbist_request;
    if (ack) begin
      request_next = 1'b0;
    end else if ((state == UPDATE_DR) && select_mbist && dr[0]) begin
      request_next = 1'b1;
    end
  end

  // A trst_n alone must not drop a request that the core has not taken yet. The clear is released
  // with the controller held in or resting in Test-Logic-Reset, where request_next keeps the cleared
  // value, so its timing against tck can't set the request.
  assign request_reset_n = trst_n | rst_n;

  merc_top_tap_reg u_request (
    .clk(tck_n),
    .reset_n(request_reset_n),
    .d(request_next),
    .q(mbist_request)
  );

  // tdo
  always_comb begin
    tdo_next = 1'b0;
    if (state == SHIFT_IR) begin
      tdo_next = ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = dr[0];
    end
  end

  merc_top_tap_reg u_tdo (
    .clk(tck_n),
    .reset_n(trst_n),
    .d(tdo_next),
    .q(tdo)
  );

endmodule
