# Trigger edge change (release 1.4): patched sources and function
