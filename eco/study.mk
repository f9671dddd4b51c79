# Trigger edge change: study of the spare cell mapping on release 1.3
