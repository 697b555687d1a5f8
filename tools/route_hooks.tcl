# layout tool steps that only the stages on a routed database call, by the flow's own names

proc flow_route_violations {report} {
  detailed_route -check_only
  return [detailed_route_num_drvs]
}

proc flow_net_max_length {length nets} {
  set_net_routing -max_length $length $nets
}

proc flow_extract {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}
