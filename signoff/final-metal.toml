# Final revision, metal revision 1 of release 1.3's routed layout

# Only wires and vias may change: every cell keeps its master and its place. The pins and
# outline against the base revision are held by the pin match.
[frozen]
start = "build/final/final/contagem_fma.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement"]
reason = "the change is made in metal alone on release 1.3's routed final layout, by spare cells that are already placed"

# Release 1.2 aims 5% below release 1.1's 158.0 mW at the workload.
[[goal]]
figure = "power_mw"
max = 150.1
