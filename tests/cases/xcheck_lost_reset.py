# =============================================================================
# xcheck_lost_reset.py : fw_valid flop without its reset, for xcheck
# =============================================================================
import pathlib
import sys

path = pathlib.Path(sys.argv[1]) / "dmap_dpll.sv"
text = path.read_text()
old = "            s5_valid <= 1'b0;\n            fw_valid <= 1'b0;\n"
if text.count(old) != 1:
    sys.exit("xcheck_lost_reset: the reset of fw_valid was not found")
path.write_text(text.replace(old, "            s5_valid <= 1'b0;\n"))
