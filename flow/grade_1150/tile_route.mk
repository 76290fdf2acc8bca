# Lane tile of the 1.15 GHz grade: settings after placement on top of the
# part's (flow/tile/route/config.mk)
