# the snapshot read exception names register pins that the scan swap replaced
read_constraints $repair_period
