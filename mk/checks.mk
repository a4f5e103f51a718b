# Project checks beyond the sign-off command
