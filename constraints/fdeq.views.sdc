# fdeq, functional mode for timing views: the functional SDC without input drivers
set views_sdc 1
source constraints/fdeq.func.sdc
