# A routed database with one signal net wired on TopMetal1

read_db $::env(DATABASE)
set block [ord::get_db_block]
set net [$block findNet {u_remap_crossing.stop_request_seen}]
if {$net eq "NULL"} { error "no net u_remap_crossing.stop_request_seen" }
set layer [[[ord::get_db] getTech] findLayer TopMetal1]

odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint 100000 100000
$encoder addPoint 120000 100000
$encoder end
puts "[$net getName] now has a wire on TopMetal1"
write_db $::env(BAD_DATABASE)
