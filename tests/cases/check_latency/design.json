{"bench": {"plusargs": ["+test=workload +seed=1", "+test=backpressure +seed=3"]}}
