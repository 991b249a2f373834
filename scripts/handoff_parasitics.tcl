# Parasitics of the publisher for flat timing

# Read the top's SPEF and the shard's SPEF under each shard instance, at every defined corner. The kit has one set
# of extraction rules, so one SPEF of each level serves every corner. Link the top with its hierarchy first
# (link_design publisher -hier), so that each instance path names the shard copy.
set handoff [file dirname [file normalize [info script]]]
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $handoff/publisher/publisher.spef
    foreach instance {u_shard0 u_shard1 u_shard2 u_shard3} {
        read_spef -corner [$corner name] -path $instance $handoff/shard/shard.spef
    }
}
