# ----------------------------------------------------------------------------
# eco1_registers.txt : registers whose D input ECO 1 changes
# ----------------------------------------------------------------------------
# Violation bit 12 of the check stage, subchannels 0 and 1
check_violations[12]$_SDFFE_PN0P_
check_violations[28]$_SDFFE_PN0P_

# ID bits 0 and 1 of the read data
bus_read_data[0]$_SDFFCE_PN0P_
bus_read_data[1]$_SDFFCE_PN0P_
