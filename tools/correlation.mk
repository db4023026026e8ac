# Extraction for the RC correlation
# The place-and-route tool extracts with an engine of its own, so OpenROAD runs OpenRCX.
OPENRCX = openroad -no_init -no_splash -exit -threads $(THREADS)
