# an endpoint that no constraint reaches stops the flow
if {![check_setup -unconstrained_endpoints -no_clock -verbose]} {
  error "constraints: unconstrained endpoints or unclocked registers, listed above"
}
