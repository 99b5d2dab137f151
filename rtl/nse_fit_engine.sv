// Fit engine

module nse_fit_engine
  import nse_pkg::*;
#(
  parameter int COUNT_SUM_BITS = 24,
  parameter int ENERGY_SUM_BITS = 29,
  parameter int ENERGY_SQUARE_SUM_BITS = 35,
  parameter int ERROR_SUM_BITS = 41,
  parameter int ERROR_ENERGY_SUM_BITS = 47,
  parameter int LAG_SUM_BITS = 42
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                window_end,
  input  logic [WINDOW_BITS-1:0]              window_cycles,
  input  logic                                sums_ready,
  input  logic [COUNT_SUM_BITS-1:0]           count_sum,
  input  logic [ENERGY_SUM_BITS-1:0]          energy_sum,
  input  logic [ENERGY_SQUARE_SUM_BITS-1:0]   energy_square_sum,
  input  logic [ERROR_SUM_BITS-1:0]           error_sum,
  input  logic [ERROR_ENERGY_SUM_BITS-1:0]    error_energy_sum,
  input  logic [LAGS:0][LAG_SUM_BITS-1:0]     lag_amplitude,
  input  logic [LAGS:0][LAG_SUM_BITS-1:0]     lag_phase,
  output logic                                window_done,
  output logic [31:0]                         ase_floor,
  output logic [31:0]                         nli_amplitude,
  output logic [31:0]                         nli_phase,
  output logic [31:0]                         power_amplitude,
  output logic [31:0]                         power_phase,
  output logic [31:0]                         symbol_count,
  output logic [31:0]                         window_count,
  output logic                                no_fit,
  output logic                                results_valid
);

  // Products stay below 2^76 (A2 S0 and A1 S1), so D and Na are formed from
  // the low 76 bits in two 38-bit halves.
  localparam int MULTIPLICAND_BITS = ERROR_ENERGY_SUM_BITS;
  localparam int MULTIPLIER_BITS = ENERGY_SQUARE_SUM_BITS;
  localparam int PRODUCT_BITS = 76;
  localparam int HALF_BITS = PRODUCT_BITS / 2;
  localparam int ASE_NUMERATOR_BITS = PRODUCT_BITS + 1;
  localparam int DETERMINANT_BITS = 59;
  localparam int SYMBOL_COUNT_BITS = WINDOW_BITS + 5;
  localparam int INTERCEPT_BITS = LAG_SUM_BITS + 3;
  localparam int LAG_DIVISOR_BITS = SYMBOL_COUNT_BITS + 2;
  localparam int DIVISIONS = 5;
  localparam int TIMER_BITS = $clog2(FIT_LATENCY);

  // intercept coefficients
  localparam int FIRST_SHIFT = (LAGS == 3) ? 2 : 1;
  localparam int LAST_SHIFT = (LAGS == 3) ? 1 : 0;
  localparam int LAG_DIVISOR = (LAGS == 2) ? 1 : (LAGS == 3) ? 3 : 2;

  // divisions in the order they run
  localparam logic [2:0] DIVIDE_POWER_AMPLITUDE = 3'd0;
  localparam logic [2:0] DIVIDE_POWER_PHASE = 3'd1;
  localparam logic [2:0] DIVIDE_NLI_AMPLITUDE = 3'd2;
  localparam logic [2:0] DIVIDE_NLI_PHASE = 3'd3;
  localparam logic [2:0] DIVIDE_ASE_FLOOR = 3'd4;

  logic                             fit_clk;
  logic                             fit_active;
  logic                             launch;
  logic [TIMER_BITS-1:0]            fit_timer;
  logic                             timer_running;
  logic                             commit;

  logic [1:0]                       multiply_index;
  logic [1:0]                       next_product;
  logic                             multiply_start;
  logic                             multiplier_done;
  logic [MULTIPLICAND_BITS-1:0]     multiplicand;
  logic [MULTIPLIER_BITS-1:0]       multiplier;
  logic [PRODUCT_BITS-1:0]          product;
  logic [PRODUCT_BITS-1:0]          first_product;
  logic                             subtract_high;
  logic                             subtract_ase;
  logic [HALF_BITS:0]               difference_low;
  logic [HALF_BITS:0]               minuend_high;
  logic [HALF_BITS:0]               subtrahend_high;
  logic [HALF_BITS:0]               difference_high;
  logic [DETERMINANT_BITS-1:0]      determinant;
  logic [ASE_NUMERATOR_BITS-1:0]    ase_numerator;

  logic [SYMBOL_COUNT_BITS-1:0]     symbols;
  logic [LAG_DIVISOR_BITS-1:0]      lag_divisor;
  logic [INTERCEPT_BITS-1:0]        amplitude_partial;
  logic [INTERCEPT_BITS-1:0]        phase_partial;
  logic [INTERCEPT_BITS-1:0]        amplitude_numerator;
  logic [INTERCEPT_BITS-1:0]        phase_numerator;

  logic [2:0]                       divide_index;
  logic                             divide_pending;
  logic                             divide_start;
  logic                             divider_done;
  logic [ASE_NUMERATOR_BITS-1:0]    dividend;
  logic [DETERMINANT_BITS-1:0]      divisor;
  logic [31:0]                      quotient;
  logic [DIVISIONS-1:0][31:0]       quotients;

  // The datapath clock also runs in reset, so that the counters in the
  // multiplier and the divider see their synchronous reset.
  nse_clock_gate u_fit_clock_gate (
    .clk         (clk),
    .enable      (fit_active | rst),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  // run the fit once the sums are in
  always_ff @(posedge clk) begin
    if (rst) begin
      launch <= 1'b0;
      fit_active <= 1'b0;
    end else begin
      launch <= sums_ready;
      if (sums_ready)
        fit_active <= 1'b1;
      else if (divider_done && divide_index == DIVIDE_ASE_FLOOR)
        fit_active <= 1'b0;
    end
  end

  // four products, one after the other
  assign multiply_start = launch | (multiplier_done & (multiply_index != 2'd3));
  assign next_product = launch ? 2'd0 : multiply_index + 2'd1;

  always_ff @(posedge clk) begin
    if (rst)
      multiply_index <= '0;
    else if (launch)
      multiply_index <= '0;
    else if (multiplier_done)
      multiply_index <= multiply_index + 2'd1;
  end

  always_comb begin
    case (next_product)
      2'd0: begin
        multiplicand = MULTIPLICAND_BITS'(energy_square_sum);
        multiplier = MULTIPLIER_BITS'(count_sum);
      end
      2'd1: begin
        multiplicand = MULTIPLICAND_BITS'(energy_sum);
        multiplier = MULTIPLIER_BITS'(energy_sum);
      end
      2'd2: begin
        multiplicand = MULTIPLICAND_BITS'(error_sum);
        multiplier = MULTIPLIER_BITS'(energy_square_sum);
      end
      default: begin
        multiplicand = MULTIPLICAND_BITS'(error_energy_sum);
        multiplier = MULTIPLIER_BITS'(energy_sum);
      end
    endcase
  end

  nse_multiplier #(
    .MULTIPLICAND_BITS (MULTIPLICAND_BITS),
    .MULTIPLIER_BITS   (MULTIPLIER_BITS),
    .PRODUCT_BITS      (PRODUCT_BITS)
  ) u_multiplier (
    .clk          (fit_clk),
    .rst          (rst),
    .start        (multiply_start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .done         (multiplier_done),
    .product      (product)
  );

  // subtract the products in two halves
  always_ff @(posedge clk) begin
    if (rst) begin
      subtract_high <= 1'b0;
      subtract_ase <= 1'b0;
    end else begin
      subtract_high <= multiplier_done & multiply_index[0];
      if (multiplier_done)
        subtract_ase <= multiply_index[1];
    end
  end

  always_ff @(posedge fit_clk) begin
    if (multiplier_done && !multiply_index[0])
      first_product <= product;
    if (multiplier_done && multiply_index[0]) begin
      difference_low <= {1'b0, first_product[HALF_BITS-1:0]} - {1'b0, product[HALF_BITS-1:0]};
      minuend_high <= {1'b0, first_product[PRODUCT_BITS-1:HALF_BITS]};
      subtrahend_high <= {1'b0, product[PRODUCT_BITS-1:HALF_BITS]};
    end
  end

  assign difference_high = minuend_high - subtrahend_high - (HALF_BITS+1)'(difference_low[HALF_BITS]);

  always_ff @(posedge fit_clk) begin
    if (subtract_high) begin
      if (subtract_ase)
        ase_numerator <= {difference_high, difference_low[HALF_BITS-1:0]};
      else
        determinant <= DETERMINANT_BITS'({difference_high, difference_low[HALF_BITS-1:0]});
    end
  end

  // form the intercept numerators and c N
  assign symbols = {window_cycles, 5'b00000};

  always_ff @(posedge fit_clk) begin
    amplitude_partial <= (INTERCEPT_BITS'(signed'(lag_amplitude[1])) <<< FIRST_SHIFT)
                       + ((LAGS > 2) ? INTERCEPT_BITS'(signed'(lag_amplitude[2])) : '0);
    phase_partial <= (INTERCEPT_BITS'(signed'(lag_phase[1])) <<< FIRST_SHIFT)
                   + ((LAGS > 2) ? INTERCEPT_BITS'(signed'(lag_phase[2])) : '0);
    amplitude_numerator <= amplitude_partial - (INTERCEPT_BITS'(signed'(lag_amplitude[LAGS])) <<< LAST_SHIFT);
    phase_numerator <= phase_partial - (INTERCEPT_BITS'(signed'(lag_phase[LAGS])) <<< LAST_SHIFT);
    lag_divisor <= LAG_DIVISOR_BITS'(symbols) * LAG_DIVISOR_BITS'(LAG_DIVISOR);
  end

  // The five divisions run in turn. The ASE floor goes last without a
  // handshake, because Na is formed about 150 cycles into the fit and the
  // four divisions before it take 350.
  assign divide_start = divide_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_index <= '0;
      divide_pending <= 1'b0;
    end else if (launch) begin
      divide_index <= '0;
      divide_pending <= 1'b1;
    end else if (divide_start) begin
      divide_pending <= 1'b0;
    end else if (divider_done && divide_index != DIVIDE_ASE_FLOOR) begin
      divide_index <= divide_index + 3'd1;
      divide_pending <= 1'b1;
    end
  end

  always_comb begin
    case (divide_index)
      DIVIDE_POWER_AMPLITUDE: begin
        dividend = ASE_NUMERATOR_BITS'(signed'(lag_amplitude[0]));
        divisor = DETERMINANT_BITS'(symbols);
      end
      DIVIDE_POWER_PHASE: begin
        dividend = ASE_NUMERATOR_BITS'(signed'(lag_phase[0]));
        divisor = DETERMINANT_BITS'(symbols);
      end
      DIVIDE_NLI_AMPLITUDE: begin
        dividend = ASE_NUMERATOR_BITS'(signed'(amplitude_numerator));
        divisor = DETERMINANT_BITS'(lag_divisor);
      end
      DIVIDE_NLI_PHASE: begin
        dividend = ASE_NUMERATOR_BITS'(signed'(phase_numerator));
        divisor = DETERMINANT_BITS'(lag_divisor);
      end
      default: begin
        dividend = ase_numerator;
        divisor = determinant;
      end
    endcase
  end

  nse_divider #(
    .DIVIDEND_BITS (ASE_NUMERATOR_BITS),
    .DIVISOR_BITS  (DETERMINANT_BITS),
    .FRACTION_BITS (8),
    .QUOTIENT_BITS (32)
  ) u_divider (
    .clk      (fit_clk),
    .rst      (rst),
    .start    (divide_start),
    .dividend (dividend),
    .divisor  (divisor),
    .done     (divider_done),
    .quotient (quotient)
  );

  always_ff @(posedge fit_clk) begin
    if (divider_done)
      quotients[divide_index] <= quotient;
  end

  // write the results a fixed time after the window end
  assign commit = timer_running & (fit_timer == TIMER_BITS'(FIT_LATENCY - 2));

  always_ff @(posedge clk) begin
    if (rst) begin
      timer_running <= 1'b0;
      fit_timer <= '0;
    end else if (window_end) begin
      timer_running <= 1'b1;
      fit_timer <= TIMER_BITS'(1);
    end else if (timer_running) begin
      timer_running <= ~commit;
      fit_timer <= fit_timer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_done <= 1'b0;
      ase_floor <= '0;
      nli_amplitude <= '0;
      nli_phase <= '0;
      power_amplitude <= '0;
      power_phase <= '0;
      symbol_count <= '0;
      window_count <= '0;
      no_fit <= 1'b0;
      results_valid <= 1'b0;
    end else begin
      window_done <= commit;
      if (commit) begin
        ase_floor <= quotients[DIVIDE_ASE_FLOOR];
        nli_amplitude <= quotients[DIVIDE_NLI_AMPLITUDE];
        nli_phase <= quotients[DIVIDE_NLI_PHASE];
        power_amplitude <= quotients[DIVIDE_POWER_AMPLITUDE];
        power_phase <= quotients[DIVIDE_POWER_PHASE];
        symbol_count <= 32'(symbols);
        window_count <= window_count + 1'b1;
        no_fit <= (symbols == '0) | (determinant == '0);
        results_valid <= 1'b1;
      end
    end
  end

endmodule
