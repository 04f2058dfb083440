# =============================================================================
# scan_shift_broken_chain.py : netlist with two scan inputs swapped
# =============================================================================
import pathlib
import sys

first, second = 2, 5

source, target = (pathlib.Path(name) for name in sys.argv[1:3])
text = source.read_text()

# Chains 0 to 5 have equal length, so only the pattern tells these two apart.
pins = [f"(scan_in[{chain}])" for chain in (first, second)]
for pin in pins:
    if text.count(pin) < 1:
        sys.exit(f"scan_shift_broken_chain: no connection to {pin[1:-1]} in {source}")
text = text.replace(pins[0], "(swap_placeholder)").replace(pins[1], pins[0]).replace("(swap_placeholder)", pins[1])
target.write_text(text)
print(f"damaged chains: {first} {second}")
