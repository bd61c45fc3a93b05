# Net layer ranges

# Hold nets to a range of routing layers, which the global and detailed routers and the repairs keep to.
# Buffers that a repair puts on such a net pass the range on to the nets behind them.
proc hold_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
    puts "[llength $nets] nets held to $layers"
}
