# a revision's functional constraints left at the frozen design's clock period
source constraints/sch_channel/func.sdc
