# Expected failure: xcheck
# The driver of apb_pready is moved to a dangling net, so the port floats.
s/\.Y(apb_pready)/.Y(apb_pready_cut)/
