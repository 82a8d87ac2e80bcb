# The platform's via resistances lie up to nine times under the kit's
# (via3 0.377 against 3.41 ohm). Sign-off extracts with the kit's values from
# its technology LEF, and read 17% more resistance than the flow on a long
# met3 and met4 net, so the routed stages extract with them too. Placement
# and global routing keep the platform's values for their estimates, which
# with the kit's added 7,700 buffers at global route and overflowed.
proc use_kit_via_resistance {} {
    foreach {cut ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    }
}
