#!/usr/bin/perl
# Drop one register's clock activity

use strict;
use warnings;

my $dropped = 0;
while (my $line = <STDIN>) {
    if (!$dropped && $line =~ /^set "::so::activity\(u_core\.u_window\.pixel_q\\\[0\\\]\S*\.CLK\)"/) {
        $dropped = 1;
        next;
    }
    print $line;
}
die "activity_clock_gap: no clock pin of u_core.u_window.pixel_q[0] found\n" unless $dropped;
