# Own checks that the sign-off command does not make
