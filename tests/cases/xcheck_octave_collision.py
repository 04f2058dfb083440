# =============================================================================
# xcheck_octave_collision.py : octave host read without its address check
# =============================================================================
import pathlib
import re
import sys

path = pathlib.Path(sys.argv[1]) / "dmap_octave.sv"
text = path.read_text()
pattern = re.compile(r"assign host_conflict = .*?;", re.S)
if len(pattern.findall(text)) != 1:
    sys.exit("xcheck_octave_collision: the host read's conflict term was not found")
path.write_text(pattern.sub("assign host_conflict = 1'b0;", text))
