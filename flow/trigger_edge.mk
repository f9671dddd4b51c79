# Trigger edge change: metal-only layout stage on the routed release 1.3 top
