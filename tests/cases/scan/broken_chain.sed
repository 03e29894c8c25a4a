# Expected failure: scan_flush
# The input buffer of chain 3 is tied low, so the chain never sees its
# pattern and scan_out[3] must disagree with scan_in[3].
/scan_input_3 (/,/;/s/\.A([^)]*)/.A(1'b0)/
