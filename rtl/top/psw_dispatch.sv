// Candidate dispatch, block n to slice n mod 4
module psw_dispatch (
  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [63:0] cand_data,

  output logic [3:0]  slice_cand_valid,
  input  logic [3:0]  slice_cand_ready,
  output logic [63:0] slice_cand_data
);

  logic [1:0] slice;

  assign slice = cand_data[49:48];

  always_comb begin
    slice_cand_valid = '0;
    slice_cand_valid[slice] = cand_valid;
  end

  assign cand_ready = slice_cand_ready[slice];
  assign slice_cand_data = cand_data;

endmodule
