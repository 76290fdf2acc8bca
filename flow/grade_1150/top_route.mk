# Top level of the 1.15 GHz grade: settings after placement on top of the
# part's (flow/top/route/config.mk)
