module chan_fir (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               enable,
  input  logic               access_enable,
  input  logic               restart,
  input  logic [4:0]         fir_shift,
  input  logic [15:0]        fir_coef0,
  input  logic [15:0]        fir_coef1,
  input  logic [15:0]        fir_coef2,
  input  logic [15:0]        fir_coef3,
  input  logic [15:0]        fir_coef4,
  input  logic [15:0]        fir_coef5,
  input  logic [15:0]        fir_coef6,
  input  logic               cic_valid,
  input  logic [1:0]         cic_channel,
  input  logic [15:0]        cic_i,
  input  logic [15:0]        cic_q,
  output logic               hist_men,
  output logic               hist_wen,
  output logic               hist_ren,
  output logic [7:0]         hist_addr,
  output logic [31:0]        hist_din,
  input  logic [31:0]        hist_dout,
  output logic               fir_valid,
  output logic [1:0]         fir_channel,
  output logic signed [7:0]  fir_i,
  output logic signed [7:0]  fir_q,
  output logic               fir_saturated
);

  // input words waiting for the filter
  logic [31:0] input_word [4];
  logic [3:0]  pending;

  for (genvar channel = 0; channel < 4; channel++) begin : g_input
    logic input_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (cic_valid && cic_channel == 2'(channel)),
      .test_mode (test_mode),
      .gated_clk (input_clk)
    );

    logic [31:0] value;

    always_ff @(posedge input_clk) begin
      value <= {cic_i, cic_q};
    end

    assign input_word[channel] = value;
  end

  // step 0 writes u(m), steps 1 to 13 read u(m - k) for taps 0 to 12
  logic       busy;
  logic [3:0] step;
  logic [1:0] channel;
  logic [3:0] pointer;
  logic [3:0] filled;
  logic       last_step;
  logic [1:0] next_channel;
  logic       begin_output;

  assign last_step = busy & step == 4'd13;
  assign next_channel = last_step ? channel + 2'd1 : channel;
  assign begin_output = (!busy | last_step) & pending[next_channel] & enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      channel <= 2'd0;
      pointer <= 4'd0;
      filled <= 4'd0;
      pending <= 4'd0;
    end else if (restart) begin
      busy <= 1'b0;
      step <= 4'd0;
      channel <= 2'd0;
      pointer <= 4'd0;
      filled <= 4'd0;
      pending <= 4'd0;
    end else begin
      busy <= (begin_output | (busy & !last_step)) & enable;
      step <= busy & !last_step ? step + 4'd1 : 4'd0;
      channel <= next_channel;
      if (last_step && channel == 2'd3) begin
        pointer <= pointer + 4'd1;
        filled <= filled == 4'd12 ? filled : filled + 4'd1;
      end
      // a word that arrives before the last one of its channel was taken
      // replaces it, which only a core clock below its specified rate allows
      for (int index = 0; index < 4; index++) begin
        if (cic_valid && cic_channel == 2'(index)) begin
          pending[index] <= 1'b1;
        end else if (busy && step == 4'd0 && channel == 2'(index)) begin
          pending[index] <= 1'b0;
        end
      end
    end
  end

  // history access, straight from registers
  logic [3:0] tap;
  logic [3:0] history_index;
  logic [5:0] history_address;

  assign tap = step - 4'd1;
  assign history_index = step == 4'd0 ? pointer : pointer - tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_men <= 1'b0;
      hist_wen <= 1'b0;
      hist_ren <= 1'b0;
      history_address <= 6'd0;
    end else begin
      hist_men <= busy & access_enable;
      hist_wen <= busy & step == 4'd0;
      hist_ren <= busy & step != 4'd0;
      history_address <= {channel, history_index};
    end
  end

  // words 16 c to 16 c + 15 hold channel c
  assign hist_addr = {2'b00, history_address};

  logic write_clk;

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (busy && step == 4'd0),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_din <= 32'd0;
    end else begin
      hist_din <= input_word[channel];
    end
  end

  // tap tags along the pipeline
  logic       issue_valid;
  logic       issue_first;
  logic       issue_last;
  logic       issue_written;
  logic [2:0] issue_coef;
  logic       access_valid;
  logic       access_first;
  logic       access_last;
  logic       access_written;
  logic [2:0] access_coef;
  logic [1:0] access_channel;
  logic       data_valid;
  logic       data_first;
  logic       data_last;
  logic       data_written;
  logic [2:0] data_coef;
  logic [1:0] data_channel;
  logic       operand_valid;
  logic       operand_first;
  logic       operand_last;
  logic [1:0] operand_channel;
  logic       product_valid;
  logic       product_first;
  logic       product_last;
  logic [1:0] product_channel;
  logic       sum_valid;
  logic [1:0] sum_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_written <= 1'b0;
      issue_coef <= 3'd0;
      access_valid <= 1'b0;
      access_first <= 1'b0;
      access_last <= 1'b0;
      access_written <= 1'b0;
      access_coef <= 3'd0;
      access_channel <= 2'd0;
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_last <= 1'b0;
      data_written <= 1'b0;
      data_coef <= 3'd0;
      data_channel <= 2'd0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_channel <= 2'd0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_channel <= 2'd0;
      sum_valid <= 1'b0;
      sum_channel <= 2'd0;
    end else begin
      issue_valid <= busy & step != 4'd0 & enable;
      issue_first <= step == 4'd1;
      issue_last <= step == 4'd13;
      issue_written <= tap <= filled;
      issue_coef <= tap <= 4'd6 ? tap[2:0] : 3'(4'd12 - tap);
      access_valid <= issue_valid & enable;
      access_first <= issue_first;
      access_last <= issue_last;
      access_written <= issue_written;
      access_coef <= issue_coef;
      access_channel <= history_address[5:4];
      data_valid <= access_valid & enable;
      data_first <= access_first;
      data_last <= access_last;
      data_written <= access_written;
      data_coef <= access_coef;
      data_channel <= access_channel;
      operand_valid <= data_valid & enable;
      operand_first <= data_first;
      operand_last <= data_last;
      operand_channel <= data_channel;
      product_valid <= operand_valid & enable;
      product_first <= operand_first;
      product_last <= operand_last;
      product_channel <= operand_channel;
      sum_valid <= product_valid & product_last & enable;
      sum_channel <= product_channel;
    end
  end

  // read data, no logic ahead of the register
  logic [31:0] read_data;
  logic        data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (access_valid),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= hist_dout;
  end

  // history words not written since the restart count as zero
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [15:0] operand_coef;
  logic [15:0]        coefficient;
  logic               operand_clk;

  always_comb begin
    case (data_coef)
      3'd0: coefficient = fir_coef0;
      3'd1: coefficient = fir_coef1;
      3'd2: coefficient = fir_coef2;
      3'd3: coefficient = fir_coef3;
      3'd4: coefficient = fir_coef4;
      3'd5: coefficient = fir_coef5;
      default: coefficient = fir_coef6;
    endcase
  end

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (data_valid),
    .test_mode (test_mode),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_i <= data_written ? read_data[31:16] : 16'd0;
    operand_q <= data_written ? read_data[15:0] : 16'd0;
    operand_coef <= coefficient;
  end

  // products
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic               product_clk;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_i <= operand_i * operand_coef;
    product_q <= operand_q * operand_coef;
  end

  // sums start from the rounding offset of the output shift
  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;
  logic signed [35:0] sum_start;
  logic               sum_clk;

  assign sum_start = 36'((36'd1 << fir_shift) >> 1);

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= (product_first ? sum_start : sum_i) + 36'(product_i);
    sum_q <= (product_first ? sum_start : sum_q) + 36'(product_q);
  end

  // shift and saturation
  logic signed [35:0] shifted_i;
  logic signed [35:0] shifted_q;
  logic               clamp_i;
  logic               clamp_q;
  logic               output_clk;

  assign shifted_i = sum_i >>> fir_shift;
  assign shifted_q = sum_q >>> fir_shift;
  assign clamp_i = shifted_i > 36'sd127 || shifted_i < -36'sd128;
  assign clamp_q = shifted_q > 36'sd127 || shifted_q < -36'sd128;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_channel <= 2'd0;
      fir_i <= 8'sd0;
      fir_q <= 8'sd0;
      fir_saturated <= 1'b0;
    end else begin
      fir_channel <= sum_channel;
      fir_i <= clamp_i ? (shifted_i < 0 ? 8'sh80 : 8'sh7f) : shifted_i[7:0];
      fir_q <= clamp_q ? (shifted_q < 0 ? 8'sh80 : 8'sh7f) : shifted_q[7:0];
      fir_saturated <= clamp_i | clamp_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_valid <= 1'b0;
    end else begin
      fir_valid <= sum_valid & enable;
    end
  end

endmodule
