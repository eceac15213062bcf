# Own checks beyond sign-off
