# Move the first feed point of a feed file 10 um north, as a bad input of make feed-points-check.
my $moved = 0;
while (my $line = <STDIN>) {
    if (!$moved && $line =~ s/^(\s*\["TopMetal1", [0-9.]+, )([0-9.]+)\]/sprintf("%s%.3f]", $1, $2 + 10)/e) {
        $moved = 1;
    }
    print $line;
}
die "feed_point_moved: no feed point to move\n" unless $moved;
