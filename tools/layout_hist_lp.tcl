# The partition's setup repair stopped 8 ps short of the partition gate's enable, where
# by its own measure 1% of the period cost 2.4% of area (RSZ-9933) with 129% of the
# cells' area still free. The forwarding banks' gates add a level to the tree, so every
# register's clock comes about 25 ps later against the gates at its root.
set_opt_config -area_per_period 20
