# Run whose activity gives the power of the release 1.4 configurations, on the
# patched bench and its cases
[power]
workload = "+test=workload +cases=build/eco2/src/tests/cases/"
