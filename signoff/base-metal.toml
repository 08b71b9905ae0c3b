# Base revision, metal revision 1 of release 1.3's routed layout

# Only wires and vias may change: every cell keeps its master and its place.
[frozen]
start = "build/base/final/contagem_fma.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement"]
reason = "the change is made in metal alone on release 1.3's routed base layout, by spare cells that are already placed"

# Release 1.2 aims 5% below release 1.1's 157.4 mW at the workload.
[[goal]]
figure = "power_mw"
max = 149.5
