# ==============================================================================
# synth.sdc        Functional mode as synthesis reads it
# ==============================================================================

# The reset bounds become input delays at the clock edge (see exceptions.sdc).
set resets_as_inputs 1

source constraints/func.sdc
