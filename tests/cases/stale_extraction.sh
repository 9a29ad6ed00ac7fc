#!/bin/sh
# The clock tree check's extraction must follow the DEF's content, not its date:
# 1. a first run extracts;
# 2. the same DEF with a newer date keeps the SPEF;
# 3. a changed DEF (one Metal3 wire 20 um longer) with a date older than the SPEF is extracted again,
#    and the SPEF of that net changes.
set -eu
: "${OUT:?}" "${DEF:?}" "${NUM_THREADS:=4}"
rm -rf "$OUT"
mkdir -p "$OUT/views"
views=$OUT/views
checks=$OUT/checks

extract() {
    if ! make --no-print-directory clock-tree-extraction VIEWS="$views" CHECKS="$checks" NUM_THREADS="$NUM_THREADS" \
        > "$OUT/$1.log" 2>&1; then
        cat "$OUT/$1.log"
        echo "stale-extraction: the extraction failed in step $1"
        exit 1
    fi
    cat "$OUT/$1.log"
}
spef_sum() {
    md5sum < "$checks/milksnake.spef" | cut -c1-32
}

cp "$DEF" "$views/12_final.def"
extract 1
grep -q '^clock-tree-extraction: extracted' "$OUT/1.log" \
    || { echo "stale-extraction: step 1 did not extract"; exit 1; }
first=$(spef_sum)

sleep 1
touch "$views/12_final.def"
extract 2
grep -q '^clock-tree-extraction: .* is the extraction of' "$OUT/2.log" \
    || { echo "stale-extraction: step 2 extracted again for a date alone"; exit 1; }
[ "$(spef_sum)" = "$first" ] || { echo "stale-extraction: step 2 changed the SPEF"; exit 1; }

# Lengthen the first Metal3 wire of the first net by 20 um, and date the DEF before its SPEF.
net=$(awk '/^NETS /{inside = 1; next} inside && $1 == "-" {print $2; exit}' "$views/12_final.def")
perl -e '
    my ($net) = @ARGV; my ($inside, $in_net, $done) = (0, 0, 0);
    while (my $line = <STDIN>) {
        $inside = 1 if $line =~ /^NETS /;
        $in_net = ($line =~ /^\s+- (\S+)/ && $1 eq $net) ? 1 : ($line =~ /^\s+- / ? 0 : $in_net) if $inside;
        if ($in_net && !$done && $line =~ s/^(\s+NEW Metal3 \( (\d+) (\d+) \) \( )(\d+)( \* \))/$1 . ($4 + 20000) . $5/e) {
            $done = 1;
        }
        print $line;
    }
    die "stale-extraction: no Metal3 wire in net $net\n" unless $done;
' "$net" < "$DEF" > "$views/12_final.def"
cmp -s "$DEF" "$views/12_final.def" && { echo "stale-extraction: the DEF did not change"; exit 1; }
touch -d '2000-01-01 00:00:00' "$views/12_final.def"
extract 3
grep -q '^clock-tree-extraction: extracted' "$OUT/3.log" \
    || { echo "stale-extraction: step 3 kept a stale SPEF beside a changed DEF"; exit 1; }
[ "$(spef_sum)" != "$first" ] || { echo "stale-extraction: step 3 wrote the same SPEF"; exit 1; }
echo "stale-extraction: net $net lengthened; a newer date kept the SPEF, and the changed DEF with an older date was extracted again"
