// Engine whose error flag has no reset

module sae_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [5:0]   engine_id,
  input  logic         act_in_valid,
  input  logic         act_in_cfg,
  input  logic         act_in_first,
  input  logic [255:0] act_in_data,
  output logic         act_out_valid,
  output logic         act_out_cfg,
  output logic         act_out_first,
  output logic [255:0] act_out_data,
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [511:0] wgt_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic [8:0]   res_pair,
  output logic         res_odd_valid,
  output logic         res_job_end,
  output logic         err,
  input  logic         scan_en,
  input  logic [55:0]  scan_in,
  output logic [55:0]  scan_out
);

  logic [258:0] chain [3];

  always_ff @(posedge clk) begin
    chain[0] <= {act_in_valid, act_in_cfg, act_in_first, act_in_data};
    chain[1] <= chain[0];
    chain[2] <= chain[1];
    err <= err | (wgt_valid & ~wgt_ready);
  end

  assign {act_out_valid, act_out_cfg, act_out_first, act_out_data} = chain[2];
  assign wgt_ready = 1'b0;
  assign res_valid = 1'b0;
  assign res_data = '0;
  assign res_pair = '0;
  assign res_odd_valid = 1'b0;
  assign res_job_end = 1'b0;
  assign scan_out = '0;

endmodule
