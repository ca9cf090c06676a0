# each area keeps its own rules
include $(wildcard mk/*.mk)
