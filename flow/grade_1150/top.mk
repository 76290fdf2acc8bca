# Top level of the 1.15 GHz grade: placement settings on top of the part's
# (flow/top/config.mk)
