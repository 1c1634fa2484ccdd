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

  // step 0 writes u(m), step 1 reads the centre tap u(m - 6), and steps 2 to
  // 13 read the pairs of equal coefficient, u(m - k) then u(m - 12 + k)
  // for k = 0 to 5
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

  always_comb begin
    if (step == 4'd1) begin
      tap = 4'd6;
    end else if (step[0]) begin
      tap = 4'd12 - ((step - 4'd3) >> 1);
    end else begin
      tap = (step >> 1) - 4'd1;
    end
  end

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
  logic       issue_centre;
  logic       issue_second;
  logic       issue_last;
  logic       issue_written;
  logic [2:0] issue_coef;
  logic       access_valid;
  logic       access_centre;
  logic       access_second;
  logic       access_last;
  logic       access_written;
  logic [2:0] access_coef;
  logic [1:0] access_channel;
  logic       data_valid;
  logic       data_centre;
  logic       data_second;
  logic       data_last;
  logic       data_written;
  logic [2:0] data_coef;
  logic [1:0] data_channel;
  logic       quadrature_next;
  logic       quadrature_last;
  logic       operand_valid;
  logic       operand_first;
  logic       operand_last_in_phase;
  logic       operand_last;
  logic       product_valid;
  logic       product_first;
  logic       product_last_in_phase;
  logic       product_last;
  logic [1:0] product_channel;
  logic       in_phase;

  // the centre tap and the second word of each pair start the in-phase
  // product, and the quadrature product follows in the next cycle
  assign in_phase = data_valid & (data_centre | data_second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_centre <= 1'b0;
      issue_second <= 1'b0;
      issue_last <= 1'b0;
      issue_written <= 1'b0;
      issue_coef <= 3'd0;
      access_valid <= 1'b0;
      access_centre <= 1'b0;
      access_second <= 1'b0;
      access_last <= 1'b0;
      access_written <= 1'b0;
      access_coef <= 3'd0;
      access_channel <= 2'd0;
      data_valid <= 1'b0;
      data_centre <= 1'b0;
      data_second <= 1'b0;
      data_last <= 1'b0;
      data_written <= 1'b0;
      data_coef <= 3'd0;
      data_channel <= 2'd0;
      quadrature_next <= 1'b0;
      quadrature_last <= 1'b0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last_in_phase <= 1'b0;
      operand_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last_in_phase <= 1'b0;
      product_last <= 1'b0;
    end else begin
      issue_valid <= busy & step != 4'd0 & enable;
      issue_centre <= step == 4'd1;
      issue_second <= step[0] & step != 4'd1;
      issue_last <= step == 4'd13;
      issue_written <= tap <= filled;
      issue_coef <= step == 4'd1 ? 3'd6 : 3'((step - 4'd3) >> 1);
      access_valid <= issue_valid & enable;
      access_centre <= issue_centre;
      access_second <= issue_second;
      access_last <= issue_last;
      access_written <= issue_written;
      access_coef <= issue_coef;
      access_channel <= history_address[5:4];
      data_valid <= access_valid & enable;
      data_centre <= access_centre;
      data_second <= access_second;
      data_last <= access_last;
      data_written <= access_written;
      data_coef <= access_coef;
      data_channel <= access_channel;
      quadrature_next <= in_phase & enable;
      quadrature_last <= data_last;
      operand_valid <= (in_phase | quadrature_next) & enable;
      operand_first <= in_phase & data_centre;
      operand_last_in_phase <= in_phase & data_last;
      operand_last <= quadrature_next & quadrature_last;
      product_valid <= operand_valid & enable;
      product_first <= operand_first;
      product_last_in_phase <= operand_last_in_phase;
      product_last <= operand_last;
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
  logic signed [15:0] word_i;
  logic signed [15:0] word_q;
  logic signed [15:0] first_i;
  logic signed [16:0] held_q;
  logic signed [16:0] pair_i;
  logic signed [16:0] pair_q;
  logic               first_clk;
  logic               pair_clk;

  assign word_i = data_written ? read_data[31:16] : 16'd0;
  assign word_q = data_written ? read_data[15:0] : 16'd0;
  assign pair_i = (data_second ? 17'(first_i) : 17'sd0) + 17'(word_i);
  assign pair_q = (data_second ? held_q : 17'sd0) + 17'(word_q);

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (data_valid && !data_second),
    .test_mode (test_mode),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_i <= word_i;
  end

  // holds the first quadrature word, then the quadrature sum of the pair
  clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (data_valid),
    .test_mode (test_mode),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    held_q <= pair_q;
  end

  // one multiplier, in-phase sum then quadrature sum
  logic signed [16:0] operand;
  logic signed [15:0] operand_coef;
  logic [15:0]        coefficient;
  logic [1:0]         operand_channel;
  logic               operand_clk;
  logic               coef_clk;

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
    .enable    (in_phase || quadrature_next),
    .test_mode (test_mode),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= quadrature_next ? held_q : pair_i;
  end

  clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (in_phase),
    .test_mode (test_mode),
    .gated_clk (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    operand_coef <= coefficient;
    operand_channel <= data_channel;
  end

  logic signed [32:0] product;
  logic               product_clk;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= operand * operand_coef;
    product_channel <= operand_channel;
  end

  // the in-phase and quadrature sums trade places after every product, so
  // one adder serves both; each starts from the rounding offset of the shift
  logic signed [35:0] sum_latest;
  logic signed [35:0] sum_other;
  logic signed [35:0] sum_start;
  logic signed [35:0] sum_next;
  logic               sum_clk;

  assign sum_start = 36'((36'd1 << fir_shift) >> 1);
  assign sum_next = (product_first ? sum_start : sum_other) + 36'(product);

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_valid),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_latest <= sum_next;
    sum_other <= product_first ? sum_start : sum_latest;
  end

  // shift and saturation of each finished sum, in-phase one cycle ahead
  logic signed [35:0] shifted;
  logic               clamp;
  logic signed [7:0]  limited;
  logic signed [7:0]  result_i;
  logic               result_clamp;
  logic               result_clk;
  logic               output_clk;

  assign shifted = sum_next >>> fir_shift;
  assign clamp = shifted > 36'sd127 || shifted < -36'sd128;
  assign limited = clamp ? (shifted < 0 ? 8'sh80 : 8'sh7f) : shifted[7:0];

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (product_valid && product_last_in_phase),
    .test_mode (test_mode),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_i <= limited;
    result_clamp <= clamp;
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (product_valid && product_last),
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
      fir_channel <= product_channel;
      fir_i <= result_i;
      fir_q <= limited;
      fir_saturated <= result_clamp | clamp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_valid <= 1'b0;
    end else begin
      fir_valid <= product_valid & product_last & enable;
    end
  end

endmodule
