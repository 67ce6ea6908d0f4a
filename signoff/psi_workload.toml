# Run whose activity gives the power of the released configurations
[power]
workload = "test=workload"
