# Final revision, laid out on the floorplan of the base revision

# The neighbouring blocks are laid out against the base revision, so the final revision must
# keep its ports, its pin shapes and places on each edge and its die and core.
[frozen]
start = "build/base/final/contagem_fma.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision is delivered in the outline and with the pins of the signed-off base revision, against which the host bridge and the fabric are laid out"

# Beside the power goal below, no target differs from the locked ones. The workload run of this revision's testbench puts a
# signal line in each of its windows, so the goal of one write a cycle holds with signaling on.

# Release 1.2 aims 5% below release 1.1's 158.0 mW at the workload.
[[goal]]
figure = "power_mw"
max = 150.1
