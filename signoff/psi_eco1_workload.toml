# Run whose activity gives the power of the release 1.3 configurations, on the
# patched bench and its cases
[power]
workload = "+test=workload +cases=build/eco/src/tests/cases/"
