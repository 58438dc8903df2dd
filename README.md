# Sylph-CE

## Test

    make ci
