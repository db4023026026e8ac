// Configuration registers

module mdc_regs #(
  parameter int BANKS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [7:0]       access_address,
  input  logic [31:0]      access_write_data,
  output logic [31:0]      access_read_data,
  output logic             access_ok,
  output logic [11:0]      threshold,
  output logic [BANKS-1:0] bank_disable,
  output logic             clear_start,
  input  logic [11:0]      effective_threshold,
  input  logic             banks_low,
  input  logic             clear_busy,
  input  logic [1:0]       generation,
  input  logic [11:0]      occupancy,
  input  logic             stall_threshold,
  input  logic             stall_banks,
  input  logic             bad_handle,
  input  logic             double_free
);

  localparam logic [7:0] ADDRESS_ID              = 8'h00;
  localparam logic [7:0] ADDRESS_THRESHOLD       = 8'h01;
  localparam logic [7:0] ADDRESS_BANK_DISABLE    = 8'h02;
  localparam logic [7:0] ADDRESS_CONTROL         = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS          = 8'h04;
  localparam logic [7:0] ADDRESS_OCCUPANCY       = 8'h05;
  localparam logic [7:0] ADDRESS_STALL_THRESHOLD = 8'h06;
  localparam logic [7:0] ADDRESS_STALL_BANKS     = 8'h07;
  localparam logic [7:0] ADDRESS_BAD_HANDLE      = 8'h08;
  localparam logic [7:0] ADDRESS_DOUBLE_FREE     = 8'h09;

  localparam logic [31:0] IDENTIFIER = {16'h4D44, 8'h01, 8'(BANKS)};

  // usable capacity with every bank enabled
  localparam logic [11:0] THRESHOLD_RESET = 12'((BANKS - 5) * 251);

  localparam int COUNTERS = 4;

  logic write_access;
  logic threshold_write;
  logic bank_disable_write;
  logic control_write;

  logic threshold_enable;
  logic threshold_clock;
  logic bank_disable_enable;
  logic bank_disable_clock;

  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0] counter_enable;
  logic [COUNTERS-1:0] counter_clock;
  logic [31:0]         counter_value [COUNTERS];

  // decode writes
  assign write_access = access_valid & access_write;
  assign threshold_write = write_access & (access_address == ADDRESS_THRESHOLD);
  assign bank_disable_write = write_access & (access_address == ADDRESS_BANK_DISABLE);
  assign control_write = write_access & (access_address == ADDRESS_CONTROL);

  // load THRESHOLD
  assign threshold_enable = !rst_n | threshold_write;

  mdc_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_enable),
    .test_enable (scan_en),
    .gated_clk   (threshold_clock)
  );

  always_ff @(posedge threshold_clock) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET;
    end else begin
      threshold <= access_write_data[11:0];
    end
  end

  // load BANK_DISABLE
  assign bank_disable_enable = !rst_n | bank_disable_write;

  mdc_clock_gate u_bank_disable_gate (
    .clk         (clk),
    .enable      (bank_disable_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_disable_clock)
  );

  always_ff @(posedge bank_disable_clock) begin
    if (!rst_n) begin
      bank_disable <= '0;
    end else begin
      bank_disable <= access_write_data[BANKS-1:0];
    end
  end

  // start a store clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_start <= 1'b0;
    end else begin
      clear_start <= control_write & access_write_data[0];
    end
  end

  // count events, clear on any write
  assign counter_event = {double_free, bad_handle, stall_banks, stall_threshold};

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    logic [31:0] count;

    assign counter_clear[i] = write_access & (access_address == ADDRESS_STALL_THRESHOLD + 8'(i));
    assign counter_enable[i] = !rst_n | counter_clear[i] | counter_event[i];

    mdc_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (counter_clock[i])
    );

    always_ff @(posedge counter_clock[i]) begin
      if (!rst_n || counter_clear[i]) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter_value[i] = count;
  end

  // select read data and result
  always_comb begin
    access_read_data = '0;
    access_ok = 1'b1;
    case (access_address)
      ADDRESS_ID: begin
        access_read_data = IDENTIFIER;
        access_ok = !access_write;
      end
      ADDRESS_THRESHOLD: begin
        access_read_data[11:0] = threshold;
      end
      ADDRESS_BANK_DISABLE: begin
        access_read_data[BANKS-1:0] = bank_disable;
      end
      ADDRESS_CONTROL: begin
        access_read_data = '0;
      end
      ADDRESS_STATUS: begin
        access_read_data[11:0] = effective_threshold;
        access_read_data[16] = banks_low;
        access_read_data[17] = clear_busy;
        access_read_data[21:20] = generation;
        access_ok = !access_write;
      end
      ADDRESS_OCCUPANCY: begin
        access_read_data[11:0] = occupancy;
        access_ok = !access_write;
      end
      ADDRESS_STALL_THRESHOLD: begin
        access_read_data = counter_value[0];
      end
      ADDRESS_STALL_BANKS: begin
        access_read_data = counter_value[1];
      end
      ADDRESS_BAD_HANDLE: begin
        access_read_data = counter_value[2];
      end
      ADDRESS_DOUBLE_FREE: begin
        access_read_data = counter_value[3];
      end
      default: begin
        access_ok = 1'b0;
      end
    endcase
  end

endmodule
