# the functional constraints hold scan_en low, which hides its 14,000 loads from the design repair;
# release it in this session so that repair_design builds its buffer tree for slew and capacitance
unset_case_analysis [get_ports scan_en]
