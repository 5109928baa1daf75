# a utilization target that the outline was not sized for
set utilization 0.60
