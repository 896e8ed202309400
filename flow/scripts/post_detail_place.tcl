# Cells added by repair and the scan swap reach their supplies here, so every placed
# database can be checked for loose supply pins. The flow itself connects them only
# in its final report.
global_connect
