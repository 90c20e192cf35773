# deliberate bad input for scripts/scan_shift.sh: in a copy of the bank's
# netlist one flip-flop of a chain (u_request.e5_valid) loses its scan enable
/^ sg13g2_sdfrbpq_1 \\u_request\.e5_valid\$_DFF_PN0_ /,/;$/ s/\.SCE([^)]*)/.SCE(1'b0)/
