# Final revision, metal revision 1 of release 1.3's routed layout

# Only wires and vias may change: every cell keeps its master and its place. The pins and
# outline against the base revision are held by the pin match.
[frozen]
start = "build/final/final/contagem_fma.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement"]
except = ["spare_20_flop", "spare_29_flop"]
reason = "the change is made in metal alone on release 1.3's routed final layout, by spare cells that are already placed. The two spare flops that hold REMOTE_ERRORS[17:16] (spare_20_flop and spare_29_flop) take the RTL register names u_response.stat_remote_status[1:0] so that equivalence pairs them, and keep their master and place, which base_layers holds"

# Release 1.2 aims 5% below release 1.1's 158.0 mW at the workload.
[[goal]]
figure = "power_mw"
max = 150.1
