# Final revision, laid out on the floorplan of the base revision

# The neighbouring blocks are laid out against the base revision, so the final revision must
# keep its ports, its pin shapes and places on each edge and its die and core.
[frozen]
start = "build/base/final/contagem_fma.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision is delivered in the outline and with the pins of the signed-off base revision, against which the host bridge and the fabric are laid out"
