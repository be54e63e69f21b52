#!/usr/bin/env python3
"""Write a copy of an SRAM wrapper whose SRAM instance is replaced by checks
of its clock pins (usage: gate_miter.py WRAPPER.sv OUT.sv [FAULT])."""
import re
import sys

# Clock pin and the enable that the SRAM's model samples at that pin's edge
PINS = {
    "fakeregfile_64x64": {"rclk": "ren_in", "wclk": "wen_in"},
    "fakeram_256x64": {"clk": "ce_in"},
    "fakeram_256x128": {"clk": "ce_in"},
}

source, target = sys.argv[1], sys.argv[2]
fault = sys.argv[3] if len(sys.argv) > 3 else ""
text = open(source).read()

instances = list(re.finditer(r"^\s*(fakeregfile_64x64|fakeram_256x64|fakeram_256x128)\s+(\w+)\s*\((.*?)\);\s*$",
                             text, re.S | re.M))
if len(instances) != 1:
    sys.exit(f"gate_miter.py: {source} holds {len(instances)} SRAM instances, not 1")
match = instances[0]
macro = match.group(1)
connections = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)))
checks = []
for pin, enable in PINS[macro].items():
    if pin not in connections or enable not in connections:
        sys.exit(f"gate_miter.py: {macro} in {source} has no connection of {pin} or {enable}")
    gated, sampled = connections[pin].strip(), connections[enable].strip()
    if gated == "clk":
        sys.exit(f"gate_miter.py: {pin} of {macro} in {source} takes clk itself")
    checks.append((pin, gated, sampled))

# The SRAM acts at a rising edge of its pin on the enable sampled before
# that edge. Without the gate the edge is clk's, so both must agree.
lines = ["  // CHECKS", "  reg checks_started = 1'b0;"]
for pin, gated, sampled in checks:
    lines += [f"  reg past_{pin}_gated = 1'b0;", f"  reg past_{pin}_clk = 1'b0;", f"  reg past_{pin}_enable = 1'b0;"]
lines.append("  always @($global_clock) begin")
lines.append("    checks_started <= 1'b1;")
for pin, gated, sampled in checks:
    lines += [f"    past_{pin}_gated <= {gated};", f"    past_{pin}_clk <= clk;", f"    past_{pin}_enable <= {sampled};"]
lines.append("  end")
for pin, gated, sampled in checks:
    lines += ["  always @* begin",
              "    if (checks_started) begin",
              f"      assert (({gated} && !past_{pin}_gated && past_{pin}_enable) == (clk && !past_{pin}_clk && past_{pin}_enable));",
              "    end",
              "  end"]
text = text[:match.start()] + "\n" + "\n".join(lines) + "\n" + text[match.end():]

# FAULT
# A gate that takes another enable must fail the proof.
if fault:
    old, new = fault.split("=>")
    if text.count(old) != 1:
        sys.exit(f"gate_miter.py: the fault's text '{old}' is not found exactly once")
    text = text.replace(old, new)

open(target, "w").write(text)
