# Give the shard's event_credit a late output delay of 240 ps in place of 250 ps
/-max .*\[get_ports {event_credit}\]/s/^set_output_delay 250\.0000 /set_output_delay 240.0000 /
