# Scan shift timing views

# Run the view session of the final stage on the shift constraints
# That session takes its constraints from FUNC_SDC and names its files after DESIGN_TOP, so both are
# pointed at the shift mode here. The model's cell keeps the block's name, which comes from the database.
# Its abstract at the slow corner is the functional one written again, and the hand-off leaves it out.
set ::env(FUNC_SDC) $::env(SHIFT_SDC)
set ::env(DESIGN_TOP) $::env(DESIGN_TOP)_shift
source flow/final.tcl
