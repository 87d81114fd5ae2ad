set chains 8
set chain_in {scan_in[%d]}
set chain_out {scan_out[%d]}
set chain_column 6.0
