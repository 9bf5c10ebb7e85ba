# Signals allowed up to M9
# Fails: signal layers

$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer M9] getRoutingLevel]
puts "Raised the top signal layer to M9"
