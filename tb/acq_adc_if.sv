// Forwarded clock and data of one ADC
interface acq_adc_if;

  timeunit 1ps;
  timeprecision 1ps;

  logic       clk;
  logic [7:0] data;

endinterface
