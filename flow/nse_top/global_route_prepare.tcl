# Top global route preparation

# Let every global_route call end with overflow, the incremental one after power recovery too, which the stock script runs
# without GLOBAL_ROUTE_ARGS. The strip east of the middle stage keeps about 3,000 units of overflow for detailed routing to clear.
if {[info commands ::top_stock_global_route] eq ""} {
  rename ::global_route ::top_stock_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args && "-start_incremental" ni $args} { lappend args -allow_congestion }
    uplevel 1 [list ::top_stock_global_route {*}$args]
  }
}
