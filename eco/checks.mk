# Trigger edge change: own checks and hand-off of the changed top
