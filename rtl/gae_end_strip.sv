// East end of the tile row, where the result chain starts empty and the scan
// chain turns back west
module gae_end_strip
  import gae_pkg::*;
(
  output logic             e_res_valid,
  output logic [POS_W-1:0] e_res_tile,
  output logic [RES_W-1:0] e_res_data,
  input  logic             e_scan_fwd,
  output logic             e_scan_ret
);

  assign e_res_valid = 1'b0;
  assign e_res_tile = '0;
  assign e_res_data = '0;
  assign e_scan_ret = e_scan_fwd;

endmodule
