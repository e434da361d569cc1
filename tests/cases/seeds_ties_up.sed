# Ties rounded up instead of to even
s/if (remainder > half || (remainder == half \&\& quotient\[0\]))/if (remainder >= half)/
