# ----------------------------------------------------------------------
# jpm_top.grade115.toml    top-level modes of the 115 MHz releases
# ----------------------------------------------------------------------

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/jpm_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jpm_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/jpm_top/mbist.sdc"]

# ======================================================================
# Clock-domain crossings
# ======================================================================

# Synthesis merges the top bit of a binary count with its Gray bit, and
# which of the two it keeps follows the netlist, so each grade names
# the registers that its netlist keeps.
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.write_gray", "u_cdc.read_gray", "u_cdc.read_pointer[3]", "u_scoreboard.release_gray"]
reason = "Gray-coded write and read pointers of the command FIFO and the scoreboard's release count, one bit a step (the read pointer's top bit is merged with its Gray bit)"
