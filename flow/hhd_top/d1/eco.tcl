# The changed nets stay on M2 to M4. Routed up to M7, they changed twelve masks,
# and held to M2 to M4 seven (runs/d1-eco.rst).
set signal_layers M2-M4
