# Base revision

# Release 1.2 aims 5% below release 1.1's 157.4 mW at the workload.
[[goal]]
figure = "power_mw"
max = 149.5
