# The functional SDC holds scan_en at 0, and a constant input gets no port buffer and no repair.
# The net still switches in shift and drives every scan flop, so the case analysis is lifted for
# the port buffering and repair_design of this step; each later step reads the SDC again.
unset_case_analysis [get_ports scan_en]
